# Parsnip-CDU implementation flow: restricted views, synthesis, floorplan,
# power grid, placement, clock tree, routing, ECO and GDS of the partition
# and the top, the partition's views for the top, hand-off and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

NUM_THREADS ?= 8
LEVEL ?= cdu_partition
PYTHON ?= python3
# A Python with KLayout's module, for the GDS merge
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk

BUILD := build/flow
CELLS := $(BUILD)/cells
STAGE = $(PYTHON) scripts/flow_stage.py

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SC := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The technology LEF of the open flow, whose via rule names sign-off reads back
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CELL_LIBS := $(foreach corner,$(CORNERS),$(CELLS)/sg13g2_stdcell_$(corner).lib)
CELL_LEF := $(CELLS)/sg13g2_stdcell.lef
# The SRAM views have their fast corner at -55 C
sram_lib = $(KIT_SRAM)/lib/$(1)_$(subst fast_1p32V_m40C,fast_1p32V_m55C,$(2)).lib

HIST_MACRO := RM_IHPSG13_1P_256x16_c2_bm_bist
STORE_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist

# RTL, package first
RTL_FILES ?= rtl/cdu_pkg.sv $(filter-out rtl/cdu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Flow constraints: the committed file, or a local one in the build folder until it lands
flow_sdc = $(firstword $(wildcard constraints/$(1).flow.sdc) $(BUILD)/sdc/$(1).flow.sdc)
# The flow constraints with the files that they source, for the stage stamps
flow_sdc_inputs = $(call flow_sdc,$(1)) $(wildcard constraints/$(1).sdc) constraints/cdu_clocks.sdc

# Level settings
include flow/cdu_partition.mk
include flow/cdu_top.mk

# Macros of each level
MACROS_cdu_partition := $(HIST_MACRO)
MACROS_cdu_top := $(STORE_MACRO)
HARD_cdu_top := cdu_partition
ABSTRACT := $(BUILD)/cdu_partition
ROLE_slow_1p08V_125C := slow
ROLE_typ_1p20V_25C := typ
ROLE_fast_1p32V_m40C := fast

macro_lefs = $(foreach macro,$(MACROS_$(1)),$(KIT_SRAM)/lef/$(macro).lef) \
	$(foreach block,$(HARD_$(1)),$(ABSTRACT)/$(block).lef)
macro_libs = $(foreach macro,$(MACROS_$(1)),$(call sram_lib,$(macro),$(2))) \
	$(foreach block,$(HARD_$(1)),$(ABSTRACT)/$(block)_$(ROLE_$(2)).lib)

.PHONY: help
help:
	@echo "make cells                      restricted Liberty and LEF"
	@echo "make synth|floorplan|pdn|place  one stage of LEVEL=$(LEVEL) (cdu_partition or cdu_top)"
	@echo "make partition-STAGE, top-STAGE the same stage of one level"
	@echo "make cts|grt|route|eco|gds      later stages of LEVEL; eco writes final.odb, final.def, final.v, final.spef"
	@echo "make abstract                   the partition's LEF and Liberty for the top, from its routed database"
	@echo "make handoff                    hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC) and handoff/manifest.rst"
	@echo "make check-views                the hand-off views against RTL, layout and flat timing"
	@echo "make docs-tables                the integration notes' tables and power maps, from the build and sign-off runs"
	@echo "make flat-skew                  core-clock arrival at every register of each routed level and of the hierarchy"
	@echo "make clock-diff                 what the ECO changed on the clock network of LEVEL"
	@echo "make clock-power                core-clock tree of a stage database of LEVEL and its power at the workload of RUN"
	@echo "make correlate                  the flow's endpoint slack of LEVEL against its last sign-off run"
	@echo "make power-breakdown            power of LEVEL by class, unit and register group, from the sign-off run RUN"
	@echo "make power-window               power of both levels over the whole workload and its hit-carrying window (RUNS)"
	@echo "make images                     pictures of both routed levels in doc/images"
	@echo "make signoff                    both levels to GDS, sign-off of each and the project's checks"
	@echo "make release-1.1                release 1.1 rebuilt and signed off from its own commit in build/releases/1.1"
	@echo "make release-1.2                release 1.2 rebuilt and signed off from its own commit in build/releases/1.2"
	@echo "make release-1.3.1              release 1.3.1 (115 MHz) rebuilt and signed off from its own commit in build/releases/1.3.1"
	@echo "make release-1.4                release 1.4 (125 MHz, two-port banks) rebuilt and signed off from its own commit in build/releases/1.4"
	@echo "make release-2.0                release 2.0 (single-port banks) rebuilt and signed off from its own commit in build/releases/2.0"
	@echo "make release-2.1                release 2.1 (release 2.0 with the entry-reset ECO) rebuilt and signed off from its own commit in build/releases/2.1"
	@echo "make release-2.2                release 2.2 (release 2.1 with three faults mended) rebuilt and signed off from its own commit in build/releases/2.2"
	@echo "make test-entry-reset           a BX reset meeting a FIFO word, copy held: release 2.0's RTL fails, the RTL in rtl/ passes"
	@echo "make test-fault-cases           the filing and filter runs failing on release 2.1's RTL, with either fault mended alone"
	@echo "make own-checks                 the project's own checks on the routed levels (after make signoff)"
	@echo "make ci                         the CI checks: function checks of both levels, flow through placement, early runs"
	@echo "make test-checks                the project's own checks on inputs that must fail them"
	@echo "make ci-flow                    partition through global placement, checks and equivalence"
	@echo "make equiv-rtl                  the RTL of LEVEL against EQUIV_REF's RTL (default b5ab9c4), clock gates as enables"
	@echo "make test-equiv-rtl             that check on a correct and a wrong clock gate change, both levels"
	@echo "make test-power-props           formal properties of gated registers on the RTL and on their mutants (outside CI)"
	@echo "make test-cdc-hold              the cdc run with a synchronizer stage held, on the fixed and on faulty crossings (outside CI)"
	@echo "make check-crossing             formal check of the hit FIFO crossing (CROSSING_RTL, default rtl/cdu_hit_cdc.sv)"
	@echo "make test-crossing              that check failing on releases 1.2, 2.0 and 2.1 and on mutants, passing on CROSSING_RTL"
	@echo "make equiv-crossing             both levels' RTL against release 1.2's with the hit FIFO crossing set aside"
	@echo "make equiv-single-port          both levels' RTL against release 1.4's with the FIFO, arrival stage and bank wrapper set aside"
	@echo "make check-banks                formal check that no history bank's single port gets two accesses at one edge (BANKS_RTL, default rtl/)"
	@echo "make test-banks                 that check failing on faulty read phases, read-back rules and read-back paths"
	@echo "make early                      sign-off's early run on the placed DEF of LEVEL"
	@echo "make test-cell-list             the excluded-cell report on its test cases"

# Restricted views

.PHONY: cells
cells:
	@$(STAGE) --name cells --stamp $(BUILD)/stamps/cells \
	  --inputs scripts/cell_list.py $(foreach corner,$(CORNERS),$(KIT_SC)/lib/sg13g2_stdcell_$(corner).lib) $(KIT_SC)/lef/sg13g2_stdcell.lef \
	  --outputs $(CELL_LIBS) $(CELL_LEF) \
	  -- $(PYTHON) scripts/cell_list.py views --out $(CELLS)

# Excluded-cell report

.PHONY: test-cell-list
test-cell-list:
	@for case in excluded_nand4 weak_clock_buffer; do \
	  if $(PYTHON) scripts/cell_list.py check tests/cases/$$case.v >/dev/null; then \
	    echo "test-cell-list: $$case passed the report but must fail"; exit 1; \
	  else echo "test-cell-list: $$case fails the report, as it must"; fi; \
	done
	@$(PYTHON) scripts/cell_list.py check tests/cases/clean_clock.v >/dev/null && \
	  echo "test-cell-list: clean_clock passes the report, as it must"

# Stages of one level; $(1) is the level

define level_rules

$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC = $$(call flow_sdc,$(1))
$(1)_NETLIST := $(BUILD)/$(1)/synth/synth.v

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-gds $(1)-excluded

$(1)-synth: cells $$(if $$(HARD_$(1)),abstract)
	@$$(STAGE) --name $(1)-synth --stamp $$($(1)_DIR)/stamps/synth \
	  --inputs $$(RTL_FILES) $$(call flow_sdc_inputs,$(1)) $$(SYNTH_SCRIPT) $$(CELLS) $$(TECH_LEF) $$(call macro_libs,$(1),slow_1p08V_125C) $$(call macro_lefs,$(1)) \
	  --settings "$$(NUM_THREADS) $$(SYNTH_SETTINGS_$(1))" \
	  --outputs $$($(1)_NETLIST) --log $$($(1)_DIR)/logs/synth.log \
	  -- env SYNTH_TOP=$(1) SYNTH_OUT=$$($(1)_DIR)/synth SYNTH_NETLIST=$$($(1)_NETLIST) SYNTH_THREADS=$$(NUM_THREADS) \
	     SYNTH_RTL="$$(RTL_FILES)" SYNTH_SDC=$$($(1)_SDC) \
	     SYNTH_CELL_LIB=$$(CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib SYNTH_CELL_LEF=$$(CELL_LEF) SYNTH_TECH_LEF=$$(TECH_LEF) \
	     SYNTH_MACRO_LIBS="$$(call macro_libs,$(1),slow_1p08V_125C)" SYNTH_MACRO_LEFS="$$(call macro_lefs,$(1))" \
	     SYNTH_BLACKBOXES="$$(MACROS_$(1)) $$(HARD_$(1))" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	     $$(SYNTH_SETTINGS_$(1)) \
	     $$(SYNTH_CMD)
	@$$(PYTHON) scripts/cell_list.py check $$($(1)_NETLIST) --top $(1) --report $$($(1)_DIR)/reports/excluded_synth.rpt

$(1)-floorplan: $(1)-synth
	@$$(call pnr_stage,$(1),floorplan,$$($(1)_NETLIST),flow/floorplan.tcl flow/floorplan_$(1).tcl flow/scan_swap.tcl $$(wildcard flow/$(1)_pins.tcl))

$(1)-pdn: $(1)-floorplan
	@$$(call pnr_stage,$(1),pdn,$$($(1)_DIR)/1_floorplan.odb,flow/pdn.tcl)

$(1)-place: $(1)-pdn
	@$$(call pnr_stage,$(1),place,$$($(1)_DIR)/2_pdn.odb,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl)
	@$$(PYTHON) scripts/cell_list.py check $$($(1)_DIR)/3_place.def --report $$($(1)_DIR)/reports/excluded_place.rpt

$(1)-cts: $(1)-place
	@$$(call pnr_stage,$(1),cts,$$($(1)_DIR)/3_place.odb,flow/cts.tcl flow/clock_balance.tcl $$(foreach block,$$(HARD_$(1)),$$(ABSTRACT)/$$(block)_slow.clock $$(ABSTRACT)/$$(block)_fast.clock))
	@$$(PYTHON) scripts/cell_list.py check $$($(1)_DIR)/4_cts.def --report $$($(1)_DIR)/reports/excluded_cts.rpt

$(1)-grt: $(1)-cts
	@$$(call pnr_stage,$(1),grt,$$($(1)_DIR)/4_cts.odb,flow/grt.tcl flow/keepout.tcl flow/keep_paths.tcl flow/macro_clock.tcl flow/port_clock.tcl)

$(1)-route: $(1)-grt
	@$$(call pnr_stage,$(1),route,$$($(1)_DIR)/5_1_grt.odb,flow/route.tcl flow/keepout.tcl)
	@$$(PYTHON) scripts/cell_list.py check $$($(1)_DIR)/5_2_route.def --report $$($(1)_DIR)/reports/excluded_route.rpt

$(1)-eco: $(1)-route
	@$$(call pnr_stage,$(1),eco,$$($(1)_DIR)/5_2_route.odb,flow/eco.tcl flow/keepout.tcl flow/clock_balance.tcl scripts/flow_spef_corner.py)
	@$$(PYTHON) scripts/cell_list.py check $$($(1)_DIR)/final.def --report $$($(1)_DIR)/reports/excluded_final.rpt
	@$$(PYTHON) scripts/spare_list.py --def $$($(1)_DIR)/final.def --list $$($(1)_DIR)/reports/spares.csv --lef $$(CELL_LEF)

$(1)-gds: $(1)-eco $$(if $$(HARD_$(1)),cdu_partition-gds)
	@$$(STAGE) --name $(1)-gds --stamp $$($(1)_DIR)/stamps/gds \
	  --inputs $$($(1)_DIR)/final.def scripts/flow_gds.py $$(TECH_LEF) $$(CELL_LEF) $$(call macro_lefs,$(1)) $$(call level_gds,$(1)) $$(PLATFORM_DIR)/sg13g2.map \
	  --outputs $$($(1)_DIR)/final.gds --log $$($(1)_DIR)/logs/gds.log \
	  -- $$(KLAYOUT_PYTHON) scripts/flow_gds.py --def $$($(1)_DIR)/final.def --map $$(PLATFORM_DIR)/sg13g2.map \
	     $$(foreach lef,$$(TECH_LEF) $$(CELL_LEF) $$(call macro_lefs,$(1)),--lef $$(lef)) \
	     $$(foreach gds,$$(call level_gds,$(1)),--gds $$(gds)) --out $$($(1)_DIR)/final.gds

$(1)-check: $(1)-place
	@$$(STAGE) --name $(1)-check --stamp $$($(1)_DIR)/stamps/check \
	  --inputs $$($(1)_DIR)/3_place.odb flow/checks.tcl flow/views.tcl $$(call flow_sdc_inputs,$(1)) \
	  --outputs $$($(1)_DIR)/reports/checks.rpt --log $$($(1)_DIR)/logs/check.log \
	  -- env LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) INPUT=$$($(1)_DIR)/3_place.odb FLOW_SDC=$$($(1)_SDC) \
	     CELL_DIR=$$(CELLS) MACRO_LIBS_SLOW="$$(call macro_libs,$(1),slow_1p08V_125C)" \
	     PLATFORM_DIR=$$(PLATFORM_DIR) $$(PNR_CMD) flow/checks.tcl
	@if grep -E "$$(PNR_UNMATCHED_PATTERN)" $$($(1)_DIR)/logs/check.log; then \
	  echo "$(1)-check: the constraints name objects that do not exist"; exit 1; fi
	@echo "$(1)-check: endpoints constrained, every constraint matched, macros legal, supplies connected"

$(1)-equiv: $(1)-place
	@$$(STAGE) --name $(1)-equiv --stamp $$($(1)_DIR)/stamps/equiv \
	  --inputs $$($(1)_DIR)/3_place.v $$(RTL_FILES) $$($(1)_DIR)/synth/stages $$(EQUIV_SCRIPT) scripts/flow_strip_ports.py \
	  --settings "$$(NUM_THREADS) $$(EQUIV_WALL_S)" --log $$($(1)_DIR)/logs/equiv.log \
	  -- $$(EQUIV_CMD) $(1) $$($(1)_DIR)/3_place.v $$($(1)_DIR)/synth/stages $$($(1)_DIR)/equiv \
	     $$(CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib "$$(call macro_libs,$(1),slow_1p08V_125C)" "$$(HARD_$(1))" $$(RTL_FILES)

endef

# One layout stage: $(1) level, $(2) stage, $(3) input database, $(4) scripts
STAGE_FILE_floorplan := 1_floorplan
STAGE_FILE_pdn := 2_pdn
STAGE_FILE_place := 3_place
STAGE_FILE_cts := 4_cts
STAGE_FILE_grt := 5_1_grt
STAGE_FILE_route := 5_2_route
STAGE_FILE_eco := final

# From the clock tree on, the slow and fast corners are loaded together
ROUTED_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_CORNERS_cts := $(ROUTED_CORNERS)
VIEW_CORNERS_grt := $(ROUTED_CORNERS)
VIEW_CORNERS_route := $(ROUTED_CORNERS)
VIEW_CORNERS_eco := $(ROUTED_CORNERS)

# Layouts that the GDS of a level is merged from, blocks first
KIT_GDS := $(KIT_SC)/gds/sg13g2_stdcell.gds
level_gds = $(foreach block,$(HARD_$(1)),$(BUILD)/$(block)/final.gds) $(KIT_GDS) \
	$(foreach macro,$(MACROS_$(1)),$(KIT_SRAM)/gds/$(macro).gds)

pnr_stage = $(STAGE) --name $(1)-$(2) --stamp $(BUILD)/$(1)/stamps/$(2) \
	  --inputs $(3) $(4) flow/views.tcl scripts/flow_def_vias.py flow/$(1).mk $(TECH_LEF) $(call flow_sdc_inputs,$(1)) $(CELLS) $(call macro_lefs,$(1)) \
	     $(call macro_libs,$(1),slow_1p08V_125C) $(call macro_libs,$(1),fast_1p32V_m40C) \
	  --settings "$(NUM_THREADS) $(FLOW_SETTINGS_$(1)) $(call pnr_tool_args,$(1))" \
	  --outputs $(BUILD)/$(1)/$(STAGE_FILE_$(2)).odb $(BUILD)/$(1)/$(STAGE_FILE_$(2)).def \
	  --log $(BUILD)/$(1)/logs/$(2).log \
	  -- env LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) INPUT=$(3) OUTPUT=$(BUILD)/$(1)/$(STAGE_FILE_$(2)) \
	     VIEW_CORNERS="$(VIEW_CORNERS_$(2))" $(call pnr_tool_args,$(1)) \
	     FLOW_SDC=$(call flow_sdc,$(1)) CELL_DIR=$(CELLS) TECH_LEF=$(TECH_LEF) \
	     MACRO_LEFS="$(call macro_lefs,$(1))" MACRO_LIBS_SLOW="$(call macro_libs,$(1),slow_1p08V_125C)" \
	     MACRO_LIBS_TYP="$(call macro_libs,$(1),typ_1p20V_25C)" MACRO_LIBS_FAST="$(call macro_libs,$(1),fast_1p32V_m40C)" \
	     PLATFORM_DIR=$(PLATFORM_DIR) \
	     $(FLOW_SETTINGS_$(1)) \
	     $(PNR_CMD) flow/$(2).tcl

$(eval $(call level_rules,cdu_partition))
$(eval $(call level_rules,cdu_top))

# Short names
partition-%: cdu_partition-% ;
top-%: cdu_top-% ;

.PHONY: synth floorplan pdn place cts grt route eco gds check equiv
synth floorplan pdn place cts grt route eco gds check equiv: %: $(LEVEL)-%

# Partition views for the top, from the routed partition and its extracted
# wires: abstract LEF, and Liberty of each corner in a session of its own
ABSTRACT_SOURCE ?= $(BUILD)/cdu_partition/final.odb
ABSTRACT_SPEF ?= $(BUILD)/cdu_partition/final.spef

.PHONY: abstract
abstract: cdu_partition-eco
	@$(STAGE) --name abstract --stamp $(ABSTRACT)/stamps/abstract \
	  --inputs $(ABSTRACT_SOURCE) $(ABSTRACT_SPEF) flow/abstract.tcl flow/views.tcl scripts/flow_spef_corner.py $(call flow_sdc_inputs,cdu_partition) $(CELLS) \
	  --outputs $(ABSTRACT)/cdu_partition.lef $(foreach corner,$(CORNERS),$(ABSTRACT)/cdu_partition_$(ROLE_$(corner)).lib $(ABSTRACT)/cdu_partition_$(ROLE_$(corner)).clock) \
	  --log $(ABSTRACT)/logs/abstract.log \
	  -- bash -c 'set -e; for corner in lef $(CORNERS); do \
	     env LEVEL=cdu_partition BUILD_DIR=$(ABSTRACT) INPUT=$(ABSTRACT_SOURCE) SPEF=$(ABSTRACT_SPEF) FLOW_SDC=$(call flow_sdc,cdu_partition) \
	       CELL_DIR=$(CELLS) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner \
	       MACRO_LIBS_SLOW="$(call macro_libs,cdu_partition,slow_1p08V_125C)" \
	       MACRO_LIBS_TYP="$(call macro_libs,cdu_partition,typ_1p20V_25C)" \
	       MACRO_LIBS_FAST="$(call macro_libs,cdu_partition,fast_1p32V_m40C)" \
	       $(PNR_CMD) flow/abstract.tcl; done'

# The hand-off views of both levels and their checks
include flow/handoff.mk

# Releases, each rebuilt from its own commit by that commit's own targets in
# build/releases/NAME, whose record checks compare it with its own run table.
# Release 1.1 is release 1.0's layout with the odd-parity ECO on it.
RELEASES := 1.0 1.1 1.2 1.3.1 1.4 2.0 2.1 2.2
RELEASE_COMMIT_1.0 := b2c059d
RELEASE_CALLS_1.0 := "signoff" "handoff"
RELEASE_COMMIT_1.1 := 38aaa53
RELEASE_CALLS_1.1 := "signoff" "eco-signoff" "handoff ECO=odd_parity"
RELEASE_COMMIT_1.2 := 2b6e27b
RELEASE_CALLS_1.2 := "signoff" "check-views"
# Release 1.3.1 is the 115 MHz product
RELEASE_COMMIT_1.3.1 := 769956d
RELEASE_CALLS_1.3.1 := "signoff" "check-views"
# Release 1.4 is the two-port 125 MHz product
RELEASE_COMMIT_1.4 := 0f40a9f
RELEASE_CALLS_1.4 := "signoff" "check-views"
# Release 2.0 is the single-port derivative
RELEASE_COMMIT_2.0 := 3d336af
RELEASE_CALLS_2.0 := "signoff" "check-views"
# Release 2.1 is release 2.0 with the FIFO entries' reset taken off by an ECO
# (eco/entry_reset), which runs from that commit
RELEASE_COMMIT_2.1 := 99a50ac
RELEASE_CALLS_2.1 := "signoff" "check-views" "eco-signoff"
# Release 2.2 is release 2.1 with three faults mended, laid out again
RELEASE_COMMIT_2.2 := 43ee9f9
RELEASE_CALLS_2.2 := "signoff" "check-views"

.PHONY: $(addprefix release-,$(RELEASES))
$(addprefix release-,$(RELEASES)): release-%:
	@scripts/release_rebuild.sh $(RELEASE_COMMIT_$*) build/releases/$* $(NUM_THREADS) $(RELEASE_CALLS_$*)

# Core-clock arrival at every register of each level alone and of the whole
# hierarchy read flat, at the slow and fast corners, each in a session of its own
FLAT_SCOPES := partition top flat
flat_sdc = $(call flow_sdc,$(if $(filter partition,$(1)),cdu_partition,cdu_top))
flat_macro_libs = $(if $(filter top,$(1)),,$(call sram_lib,$(HIST_MACRO),$(2))) \
	$(if $(filter partition,$(1)),,$(call sram_lib,$(STORE_MACRO),$(2)))

.PHONY: flat-skew
flat-skew: cdu_partition-eco cdu_top-eco
	@set -e; rm -f $(BUILD)/cdu_top/reports/flat_skew.rpt; \
	$(foreach corner,$(ROUTED_CORNERS),$(foreach scope,$(FLAT_SCOPES), \
	  env CELL_DIR=$(CELLS) FLAT_CORNER=$(corner) FLAT_SCOPE=$(scope) \
	    FLAT_MACRO_LIBS="$(call flat_macro_libs,$(scope),$(corner))" \
	    PARTITION_LIB=$(ABSTRACT)/cdu_partition_$(ROLE_$(corner)).lib \
	    PARTITION_NETLIST=$(BUILD)/cdu_partition/final.v TOP_NETLIST=$(BUILD)/cdu_top/final.v \
	    PARTITION_SPEF=$(BUILD)/cdu_partition/final.spef TOP_SPEF=$(BUILD)/cdu_top/final.spef \
	    FLOW_SDC=$(call flat_sdc,$(scope)) REPORT=$(BUILD)/cdu_top/reports/flat_skew_$(scope)_$(corner).rpt \
	    ARRIVALS=$(BUILD)/cdu_top/reports/flat_skew_$(scope)_$(corner).tsv \
	    $(PNR_CMD) flow/flat_skew.tcl > $(BUILD)/cdu_top/logs/flat_skew_$(scope)_$(corner).log 2>&1; \
	  cat $(BUILD)/cdu_top/reports/flat_skew_$(scope)_$(corner).rpt >> $(BUILD)/cdu_top/reports/flat_skew.rpt;)) \
	cat $(BUILD)/cdu_top/reports/flat_skew.rpt

# Endpoint slack of the flow's timing of LEVEL against its last sign-off run
.PHONY: correlate
correlate:
	@env PNR_CMD="$(PNR_CMD)" CELL_DIR=$(CELLS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(call flow_sdc,$(LEVEL)) \
	  MACRO_LIBS_SLOW="$(call macro_libs,$(LEVEL),slow_1p08V_125C)" MACRO_LIBS_FAST="$(call macro_libs,$(LEVEL),fast_1p32V_m40C)" \
	  $(FLOW_SETTINGS_$(LEVEL)) \
	  $(PYTHON) scripts/correlate_slack.py --level $(LEVEL) --flow $(BUILD)/$(LEVEL) --signoff build/signoff/$(LEVEL) \
	    --held-pin SCE --out $(BUILD)/$(LEVEL)/reports/correlation

# Workload power by class, unit and register group, from a sign-off run of
# LEVEL; RUN and POWER_OUT name other runs, such as a baseline's. A run that
# failed a check may have no report.json, and POWER_MW then gives its figure.
RUN ?= $(SIGNOFF_OUT)/$(LEVEL)
POWER_OUT ?= build/power

.PHONY: power-breakdown
power-breakdown:
	@$(REGISTER_TRACE_CMD) --out $(POWER_OUT)/trace/workload.vcd
	@$(PYTHON) scripts/power_breakdown.py --run $(RUN) --trace $(POWER_OUT)/trace/workload.vcd \
	  --out $(POWER_OUT)/$(notdir $(RUN)) --label "$(or $(POWER_LABEL),$(notdir $(RUN)))" \
	  $(if $(POWER_MW),--power-mw $(POWER_MW))

# Whole workload and hit-carrying window of both levels from our own netlist
# simulation, on the sign-off runs' layouts in RUNS
RUNS ?= $(SIGNOFF_OUT)
PARTITION_RUN ?= $(RUNS)/cdu_partition
TOP_RUN ?= $(RUNS)/cdu_top
WINDOW_LABEL ?= $(notdir $(PARTITION_RUN)) and $(notdir $(TOP_RUN))

.PHONY: power-window
power-window:
	@$(PYTHON) scripts/power_window.py --partition-run $(PARTITION_RUN) --top-run $(TOP_RUN) \
	  --simulate $(POWER_ACTIVITY_CMD) --out $(POWER_OUT)/window --label "$(WINDOW_LABEL)" \
	  $(if $(PARTITION_POWER_MW),--partition-power-mw $(PARTITION_POWER_MW)) $(if $(TOP_POWER_MW),--top-power-mw $(TOP_POWER_MW))
	@$(PYTHON) scripts/power_breakdown.py --run $(PARTITION_RUN) --out $(POWER_OUT)/window/cdu_partition_whole \
	  --instances $(POWER_OUT)/window/cdu_partition.whole.instances.tsv \
	  --activity $(POWER_OUT)/window/cdu_partition.whole.activity.tsv --label "$(WINDOW_LABEL), whole workload"
	@$(PYTHON) scripts/power_breakdown.py --run $(PARTITION_RUN) --out $(POWER_OUT)/window/cdu_partition \
	  --instances $(POWER_OUT)/window/cdu_partition.window.instances.tsv \
	  --activity $(POWER_OUT)/window/cdu_partition.window.activity.tsv --label "$(WINDOW_LABEL), hit-carrying window"
	@$(PYTHON) scripts/power_breakdown.py --run $(TOP_RUN) --out $(POWER_OUT)/window/cdu_top \
	  --instances $(POWER_OUT)/window/cdu_top.window.instances.tsv \
	  --activity $(POWER_OUT)/window/cdu_top.window.activity.tsv --label "$(WINDOW_LABEL), hit-carrying window" \
	  --partitions-mw $$($(PYTHON) -c 'import json, sys; print(4 * json.load(open(sys.argv[1]))["cdu_partition"]["window_mw"])' $(POWER_OUT)/window/window.json)

# What the ECO changed on the clock network of LEVEL: its routed database
# against its final one, a snapshot of each at both routed corners
.PHONY: clock-diff
clock-diff: $(LEVEL)-eco
	@set -e; $(foreach corner,$(ROUTED_CORNERS),$(foreach stage,5_2_route final, \
	  env LEVEL=$(LEVEL) INPUT=$(BUILD)/$(LEVEL)/$(stage).odb SPEF=$(BUILD)/$(LEVEL)/$(stage).spef \
	    VIEW_CORNER=$(corner) FLOW_SDC=$(call flow_sdc,$(LEVEL)) CELL_DIR=$(CELLS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LIBS_SLOW="$(call macro_libs,$(LEVEL),slow_1p08V_125C)" MACRO_LIBS_FAST="$(call macro_libs,$(LEVEL),fast_1p32V_m40C)" \
	    CLOCK_PORTS="clk_core clk_bx" CLOCK_SNAPSHOT=$(BUILD)/$(LEVEL)/reports/clock_$(stage)_$(corner).tsv \
	    $(PNR_CMD) flow/clock_diff.tcl > $(BUILD)/$(LEVEL)/logs/clock_$(stage)_$(corner).log 2>&1;)) \
	env CLOCK_BEFORE="$(foreach corner,$(ROUTED_CORNERS),$(BUILD)/$(LEVEL)/reports/clock_5_2_route_$(corner).tsv)" \
	  CLOCK_AFTER="$(foreach corner,$(ROUTED_CORNERS),$(BUILD)/$(LEVEL)/reports/clock_final_$(corner).tsv)" \
	  REPORT=$(BUILD)/$(LEVEL)/reports/clock_diff.rpt \
	  $(PNR_CMD) flow/clock_diff.tcl > $(BUILD)/$(LEVEL)/logs/clock_diff.log 2>&1; \
	cat $(BUILD)/$(LEVEL)/reports/clock_diff.rpt

# Core clock of a stage database of LEVEL: shape and power at the workload,
# with gated branches at their gates' rates in the sign-off run RUN
CLOCK_POWER_DB ?= $(BUILD)/$(LEVEL)/4_cts.odb
CLOCK_POWER_SPEF ?=
CLOCK_POWER_TABLE ?= $(basename $(CLOCK_POWER_DB))_clock_power.tsv

.PHONY: clock-power
clock-power:
	@env CLOCK_POWER_DB=$(CLOCK_POWER_DB) CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) CLOCK_POWER_TABLE=$(CLOCK_POWER_TABLE) \
	  CLOCK_POWER_CLOCK=clk_core CLOCK_POWER_ACTIVITY=$(RUN)/activity/activity.tcl \
	  CLOCK_POWER_LIBS="$(CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib $(call macro_libs,$(LEVEL),typ_1p20V_25C)" \
	  FLOW_SDC=$(call flow_sdc,$(LEVEL)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) flow/clock_power.tcl 2>&1 | grep -E '^clock power|Error|ERROR'

# Layout pictures of the routed levels for the documents
IMAGES := doc/images

.PHONY: images
images: cdu_partition-gds cdu_top-gds
	@mkdir -p $(IMAGES)
	@for level in $(LEVELS); do \
	  $(KLAYOUT_PYTHON) scripts/flow_image.py --def $(BUILD)/$$level/final.def --map $(PLATFORM_DIR)/sg13g2.map \
	    --out $(IMAGES)/$$level.png --width 700 \
	    $$(for lef in $(TECH_LEF) $(CELL_LEF) $$(if [ $$level = cdu_top ]; then echo "$(call macro_lefs,cdu_top)"; else echo "$(call macro_lefs,cdu_partition)"; fi); do echo --lef $$lef; done); \
	done

# Sign-off: every level rebuilt to GDS, then the sign-off command on each
# level, partition first, and the project's own checks on the final layouts.
# SIGNOFF_FLAGS=--release applies the release bars, --record renews the
# recorded figures in runs/signoff.csv.
SIGNOFF_OUT := build/signoff
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: handoff
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(PYTHON) scripts/check_targets.py --level cdu_partition --def $(BUILD)/cdu_partition/final.def \
	  --settings flow/cdu_partition.mk --stage final || status=1; \
	$(PYTHON) scripts/check_targets.py --level cdu_top --def $(BUILD)/cdu_top/final.def \
	  --settings flow/cdu_top.mk --lef $(ABSTRACT)/cdu_partition.lef --stage final --open-items tb/pending || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The placed-level checks on constraints that must fail them
.PHONY: test-flow-checks
test-flow-checks: cdu_partition-place
	@for case in unmatched unconstrained; do \
	  folder=$(BUILD)/tests/flow_$$case; mkdir -p $$folder/reports; \
	  env LEVEL=cdu_partition BUILD_DIR=$$folder INPUT=$(BUILD)/cdu_partition/3_place.odb \
	    FLOW_SDC=tests/cases/flow_$$case.sdc CELL_DIR=$(CELLS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LIBS_SLOW="$(call macro_libs,cdu_partition,slow_1p08V_125C)" \
	    $(PNR_CMD) flow/checks.tcl > $$folder/check.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -qE "$(PNR_UNMATCHED_PATTERN)" $$folder/check.log; then \
	    echo "test-flow-checks: flow_$$case passed the checks but must fail"; exit 1; \
	  else echo "test-flow-checks: flow_$$case fails the checks, as it must"; fi; \
	done

# Continuous integration: the partition through global placement, its checks and equivalence
.PHONY: ci-flow
ci-flow: test-cell-list test-flow-checks cdu_partition-check cdu_partition-equiv
	@echo "ci-flow: PASS"

# The RTL of LEVEL against a release commit's RTL, clock gates read as
# enables; the top is taken flat unless EQUIV_RTL_BOXES names the partition
EQUIV_REF ?= b5ab9c4
EQUIV_RTL_BOXES ?=
EQUIV_RTL_DIR ?= build/equiv-rtl/$(LEVEL)

.PHONY: equiv-rtl test-equiv-rtl
equiv-rtl: cells
	@$(EQUIV_RTL_CMD) $(LEVEL) $(EQUIV_REF) $(EQUIV_RTL_DIR) $(CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  "$(foreach macro,$(HIST_MACRO) $(STORE_MACRO),$(call sram_lib,$(macro),slow_1p08V_125C))" \
	  "$(EQUIV_RTL_BOXES)" $(RTL_FILES)

test-equiv-rtl:
	@tests/test_equiv_rtl.sh

# The cdc run with one synchronizer's first stage held, which the testbench
# itself may not do: it must pass on the fixed crossing and its netlists and
# fail on release 1.2's crossing and on two faulty ones, and it reports
# three more faulty ones that it cannot catch. Outside CI.
.PHONY: test-cdc-hold
test-cdc-hold:
	@tests/test_cdc_hold.sh --netlists

# Gated registers whose mutants change no output, so the testbench can't
# catch them: each property is proved on the RTL and must fail on its mutant.
# It runs beside the testbench, never in CI or in the testbench's runs.
.PHONY: test-power-props
test-power-props:
	@tests/power/check_props.sh

# Formal check of the hit FIFO crossing, and the check on designs that must
# fail it
CROSSING_RTL ?= rtl/cdu_hit_cdc.sv

.PHONY: check-crossing test-crossing
check-crossing:
	@tests/crossing/check_crossing.sh $(CROSSING_RTL)

test-crossing:
	@tests/crossing/test_crossing.sh $(CROSSING_RTL)

# Formal check of the single-port history banks, and the check on designs
# that must fail it
BANKS_RTL ?= rtl

.PHONY: check-banks test-banks
check-banks:
	@tests/banks/check_banks.sh --rtl $(BANKS_RTL)

test-banks:
	@tests/banks/test_banks.sh $(BANKS_RTL)

# Release 1.3 changes only the hit FIFO crossing: the rest of both levels is
# proved equal to release 1.2's RTL with the crossing taken as a black box
.PHONY: equiv-crossing
equiv-crossing:
	@status=0; \
	for level in cdu_partition cdu_top; do \
	  $(MAKE) --no-print-directory equiv-rtl LEVEL=$$level EQUIV_REF=2b6e27b EQUIV_RTL_BOXES=cdu_hit_cdc \
	    EQUIV_RTL_DIR=build/equiv-crossing/$$level || status=1; \
	done; \
	exit $$status

# Release 2.0 changes the hit FIFO's read side, the arrival stage, the bank
# wrapper and the partition's wiring between the last two. The rest of both
# levels is proved equal to release 1.4's RTL with those three units as black
# boxes. The partition's wiring can't be paired across boxes whose pins
# changed, so the reference takes the partition and the boxed units' ports
# from the work tree, once the partition is seen to differ from release
# 1.4's only in its bank wiring.
SINGLE_PORT_REF := 0f40a9f
SINGLE_PORT_BOXES := cdu_hit_cdc cdu_arrival cdu_hist_bank

.PHONY: equiv-single-port
equiv-single-port:
	@status=0; \
	$(PYTHON) scripts/check_bank_wiring.py --reference $(SINGLE_PORT_REF) || status=1; \
	for level in cdu_partition cdu_top; do \
	  EQUIV_REF_FROM_TREE="rtl/cdu_partition.sv rtl/cdu_arrival.sv rtl/cdu_hist_bank.sv" \
	    $(MAKE) --no-print-directory equiv-rtl LEVEL=$$level EQUIV_REF=$(SINGLE_PORT_REF) \
	    EQUIV_RTL_BOXES="$(SINGLE_PORT_BOXES)" EQUIV_RTL_DIR=build/equiv-single-port/$$level || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "equiv-single-port: PASS"; else echo "equiv-single-port: FAIL"; fi; \
	exit $$status

# The held-stage case of a BX reset that meets a word in the hit FIFO, with
# each partition's core-side copy of the reset held for 8 ns: release 2.0's
# RTL must fail it and the RTL in rtl/ must pass it
.PHONY: test-entry-reset
test-entry-reset:
	@tests/test_entry_reset.sh --rtl-only --rtl rtl --ref-commit 3d336af

# The road hold and overdue lane cases against release 2.1's RTL, which must
# fail each of them, also with the other fault's files mended
.PHONY: test-fault-cases
test-fault-cases:
	@tests/test_fault_cases.sh 786bb67

# Sign-off's early run on the placed DEF, or the synthesized netlist where the level is not placed
EARLY_INPUT ?= $(firstword $(wildcard $(BUILD)/$(LEVEL)/3_place.def) $(BUILD)/$(LEVEL)/synth/synth.v)
EARLY_OUT ?= build/signoff-early/$(LEVEL)

.PHONY: early
early:
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out $(EARLY_OUT)
include ci.mk
include doc/doc.mk
