# Hit FIFO entries without reset (release 2.1): an ECO of release 2.0's
# routed partition that keeps every cell in place, and the top signed off
# again on its released layout. Included by the Makefile after the flow's
# rules.

ECO_DIR := build/eco/entry_reset
ECO_SRC := $(ECO_DIR)/src
ECO_PART := $(ECO_DIR)/cdu_partition
ECO_TOP := $(ECO_DIR)/cdu_top
ECO_PATCH := eco/entry_reset/entry_reset.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
# The partition's signal layers below TopMetal1, which carries the supply
ECO_LAYERS := Metal2-Metal5
ECO_SIGNOFF := build/signoff
ECO_REPORTS := $(ECO_PART)/reports
ECO_MODES := func shift
ECO_CONFIGS := cdu_partition_entries cdu_top_entries

.PHONY: eco-source eco-synth eco-top eco-edit eco-route eco-finish eco-timing eco-abstract eco-gds eco-layout \
	eco-signoff eco-own-checks eco-image eco-equiv

# The patched copy of the RTL, testbench, model, cases, design files and
# documents, written afresh from the committed files on each call
eco-source:
	@mkdir -p $(ECO_DIR)/logs
	@$(PYTHON) scripts/eco_source.py --patch $(ECO_PATCH) --out $(ECO_SRC) > $(ECO_DIR)/logs/source.log 2>&1 \
	  || { cat $(ECO_DIR)/logs/source.log; exit 1; }
	@tail -1 $(ECO_DIR)/logs/source.log

# Synthesis of the patched RTL, which the equivalence checks prove the ECO's
# netlists against. The top's own logic does not change; it is synthesized
# on the ECO's partition views.
eco_synth = $(STAGE) --name eco-$(1)-synth --stamp $(ECO_DIR)/stamps/$(1)_synth \
	  --inputs $(ECO_RTL) $(call flow_sdc,$(1)) $(SYNTH_SCRIPT) $(CELLS) $(TECH_LEF) $(2) $(3) \
	  --settings "$(NUM_THREADS) $(SYNTH_SETTINGS_$(1))" \
	  --outputs $(ECO_DIR)/$(1)/synth/synth.v --log $(ECO_DIR)/$(1)/logs/synth.log \
	  -- env SYNTH_TOP=$(1) SYNTH_OUT=$(ECO_DIR)/$(1)/synth SYNTH_NETLIST=$(ECO_DIR)/$(1)/synth/synth.v SYNTH_THREADS=$(NUM_THREADS) \
	     SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(call flow_sdc,$(1)) \
	     SYNTH_CELL_LIB=$(CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib SYNTH_CELL_LEF=$(CELL_LEF) SYNTH_TECH_LEF=$(TECH_LEF) \
	     SYNTH_MACRO_LIBS="$(2)" SYNTH_MACRO_LEFS="$(3)" \
	     SYNTH_BLACKBOXES="$(MACROS_$(1)) $(HARD_$(1))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	     $(SYNTH_SETTINGS_$(1)) \
	     $(SYNTH_CMD)

ECO_TOP_MACRO_LIBS := $(call sram_lib,$(STORE_MACRO),slow_1p08V_125C) $(ECO_PART)/cdu_partition_slow.lib
ECO_TOP_MACRO_LEFS := $(KIT_SRAM)/lef/$(STORE_MACRO).lef $(ECO_PART)/cdu_partition.lef

eco-synth: eco-source cells eco-abstract
	@$(call eco_synth,cdu_partition,$(call macro_libs,cdu_partition,slow_1p08V_125C),$(call macro_lefs,cdu_partition))
	@$(call eco_synth,cdu_top,$(ECO_TOP_MACRO_LIBS),$(ECO_TOP_MACRO_LEFS))

# Layout sessions of the ECO, each from the files of the step before
eco_session = env TECH_LEF=$(TECH_LEF) CELL_DIR=$(CELLS) MACRO_LEFS="$(call macro_lefs,cdu_partition)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(call flow_sdc,cdu_partition) LEVEL=cdu_partition

# The edit on release 2.0's routed partition: entries off the reset tree,
# buffers without a load removed, tie-high cells in free sites
ECO_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

eco-edit: cdu_partition-eco
	@$(STAGE) --name eco-edit --stamp $(ECO_DIR)/stamps/edit \
	  --inputs $(BUILD)/cdu_partition/final.odb eco/entry_reset/edit.tcl scripts/flow_def_vias.py \
	  --settings "$(NUM_THREADS) $(ECO_FILL_CELLS)" \
	  --outputs $(ECO_PART)/edit.def $(ECO_PART)/edit.nets $(ECO_PART)/edit.removed $(ECO_PART)/edit.ties \
	  --log $(ECO_PART)/logs/edit.log \
	  -- $(eco_session) INPUT=$(BUILD)/cdu_partition/final.odb OUTPUT=$(ECO_PART)/edit FILL_CELLS="$(ECO_FILL_CELLS)" \
	     $(PNR_CMD) eco/entry_reset/edit.tcl

# The changed nets routed with every other net held, then spliced into the
# edited layout. The router's own check must find nothing.
eco-route: eco-edit
	@$(STAGE) --name eco-route --stamp $(ECO_DIR)/stamps/route \
	  --inputs $(ECO_PART)/edit.def $(ECO_PART)/edit.nets eco/entry_reset/route.tcl scripts/def_splice.py $(CELLS) \
	  --settings "$(NUM_THREADS) $(ECO_LAYERS)" \
	  --outputs $(ECO_PART)/eco.def --log $(ECO_PART)/logs/route.log \
	  -- bash -c 'set -e; $(eco_session) INPUT=$(ECO_PART)/edit.def CHANGED_NETS=$(ECO_PART)/edit.nets \
	       ECO_LAYERS=$(ECO_LAYERS) OUTPUT=$(ECO_PART)/routed $(PNR_CMD) eco/entry_reset/route.tcl; \
	     if [ -s $(ECO_PART)/routed.drc.rpt ]; then echo "eco-route: the router left violations"; exit 1; fi; \
	     $(PYTHON) scripts/def_splice.py --base $(ECO_PART)/edit.def --routed $(ECO_PART)/routed.def \
	       --nets $(ECO_PART)/edit.nets --out $(ECO_PART)/eco.def'

# The final database, netlist and parasitics
eco-finish: eco-route
	@$(STAGE) --name eco-finish --stamp $(ECO_DIR)/stamps/finish \
	  --inputs $(ECO_PART)/eco.def $(ECO_PART)/edit.nets eco/entry_reset/finish.tcl flow/views.tcl scripts/flow_def_vias.py \
	     $(call flow_sdc,cdu_partition) $(CELLS) \
	  --settings "$(NUM_THREADS)" \
	  --outputs $(ECO_PART)/final.odb $(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.spef \
	  --log $(ECO_PART)/logs/finish.log \
	  -- $(eco_session) INPUT=$(ECO_PART)/eco.def CHANGED_NETS=$(ECO_PART)/edit.nets OUTPUT=$(ECO_PART)/final \
	     REPORT_DIR=$(ECO_REPORTS) MACRO_LIBS_SLOW="$(call macro_libs,cdu_partition,slow_1p08V_125C)" \
	     $(PNR_CMD) eco/entry_reset/finish.tcl
	@$(PYTHON) scripts/cell_list.py check $(ECO_PART)/final.def --report $(ECO_REPORTS)/excluded_final.rpt
	@$(PYTHON) scripts/spare_list.py --def $(ECO_PART)/final.def --list $(BUILD)/cdu_partition/reports/spares.csv \
	  --lef $(CELL_LEF) --expect-used 0 | tee $(ECO_REPORTS)/spares.txt
	@cp $(BUILD)/cdu_partition/reports/spares.csv $(ECO_REPORTS)/spares.csv

# Timing of the ECO's layout at every corner and in every mode, each in a
# session of its own
eco-timing: eco-finish
	@$(STAGE) --name eco-timing --stamp $(ECO_DIR)/stamps/timing \
	  --inputs $(ECO_PART)/final.odb $(ECO_PART)/final.spef eco/entry_reset/timing.tcl flow/views.tcl \
	     scripts/flow_spef_corner.py constraints $(CELLS) \
	  --settings "$(NUM_THREADS)" \
	  --outputs $(ECO_REPORTS)/timing.rpt --log $(ECO_PART)/logs/timing.log \
	  -- bash -c 'set -e; rm -f $(ECO_REPORTS)/timing.rpt; \
	     $(foreach mode,$(ECO_MODES),$(foreach corner,$(CORNERS), \
	       $(eco_session) INPUT=$(ECO_PART)/final.odb SPEF=$(ECO_PART)/final.spef VIEW_CORNER=$(corner) \
	         FLOW_SDC=constraints/cdu_partition.$(mode).sdc MODE=$(mode) REPORT=$(ECO_REPORTS)/timing_$(mode)_$(corner).rpt \
	         MACRO_LIBS_SLOW="$(call macro_libs,cdu_partition,slow_1p08V_125C)" \
	         MACRO_LIBS_TYP="$(call macro_libs,cdu_partition,typ_1p20V_25C)" \
	         MACRO_LIBS_FAST="$(call macro_libs,cdu_partition,fast_1p32V_m40C)" \
	         $(PNR_CMD) eco/entry_reset/timing.tcl; \
	       head -1 $(ECO_REPORTS)/timing_$(mode)_$(corner).rpt >> $(ECO_REPORTS)/timing.rpt;)) \
	     cat $(ECO_REPORTS)/timing.rpt'

# The partition's views for the top, from the ECO's layout, each corner in a
# session of its own
eco-abstract: eco-finish
	@$(STAGE) --name eco-abstract --stamp $(ECO_DIR)/stamps/abstract \
	  --inputs $(ECO_PART)/final.odb $(ECO_PART)/final.spef flow/abstract.tcl flow/views.tcl scripts/flow_spef_corner.py \
	     $(call flow_sdc,cdu_partition) $(CELLS) \
	  --outputs $(ECO_PART)/cdu_partition.lef $(foreach corner,$(CORNERS),$(ECO_PART)/cdu_partition_$(ROLE_$(corner)).lib $(ECO_PART)/cdu_partition_$(ROLE_$(corner)).clock) \
	  --log $(ECO_PART)/logs/abstract.log \
	  -- bash -c 'set -e; for corner in lef $(CORNERS); do \
	     env LEVEL=cdu_partition BUILD_DIR=$(ECO_PART) INPUT=$(ECO_PART)/final.odb SPEF=$(ECO_PART)/final.spef \
	       FLOW_SDC=$(call flow_sdc,cdu_partition) CELL_DIR=$(CELLS) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner \
	       MACRO_LIBS_SLOW="$(call macro_libs,cdu_partition,slow_1p08V_125C)" \
	       MACRO_LIBS_TYP="$(call macro_libs,cdu_partition,typ_1p20V_25C)" \
	       MACRO_LIBS_FAST="$(call macro_libs,cdu_partition,fast_1p32V_m40C)" \
	       $(PNR_CMD) flow/abstract.tcl; done'

# The top's database is release 2.0's, read from its DEF into a new database
# and written again. The sign-off command refuses a [frozen] start that is
# the final layout's own file, which a plain copy would be. The parasitics
# are release 2.0's.
ECO_TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(KIT_SRAM)/lef/$(STORE_MACRO).lef $(ECO_PART)/cdu_partition.lef
ECO_TOP_GDS := $(ECO_PART)/final.gds $(KIT_GDS) $(KIT_SRAM)/gds/$(STORE_MACRO).gds

eco-top: cdu_top-eco eco-abstract
	@$(STAGE) --name eco-cdu_top --stamp $(ECO_DIR)/stamps/top \
	  --inputs $(BUILD)/cdu_top/final.def $(BUILD)/cdu_top/final.spef eco/entry_reset/top.tcl scripts/flow_def_vias.py \
	     $(ECO_TOP_LEFS) \
	  --settings "$(NUM_THREADS)" \
	  --outputs $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef --log $(ECO_TOP)/logs/top.log \
	  -- bash -c 'set -e; env TECH_LEF=$(TECH_LEF) TOP_LEFS="$(filter-out $(TECH_LEF),$(ECO_TOP_LEFS))" \
	       INPUT=$(BUILD)/cdu_top/final.def OUTPUT=$(ECO_TOP)/final $(PNR_CMD) eco/entry_reset/top.tcl; \
	     cp $(BUILD)/cdu_top/final.spef $(ECO_TOP)/final.spef'

# The partition's GDS, and the top's: release 2.0's top layout with the
# ECO's partition merged in. The top's flow is not run.
eco-gds: eco-finish eco-abstract eco-top
	@$(STAGE) --name eco-cdu_partition-gds --stamp $(ECO_DIR)/stamps/partition_gds \
	  --inputs $(ECO_PART)/final.def scripts/flow_gds.py $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,cdu_partition) \
	     $(call level_gds,cdu_partition) $(PLATFORM_DIR)/sg13g2.map \
	  --outputs $(ECO_PART)/final.gds --log $(ECO_PART)/logs/gds.log \
	  -- $(KLAYOUT_PYTHON) scripts/flow_gds.py --def $(ECO_PART)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
	     $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,cdu_partition),--lef $(lef)) \
	     $(foreach gds,$(call level_gds,cdu_partition),--gds $(gds)) --out $(ECO_PART)/final.gds
	@$(STAGE) --name eco-cdu_top-gds --stamp $(ECO_DIR)/stamps/top_gds \
	  --inputs $(ECO_TOP)/final.def scripts/flow_gds.py $(ECO_TOP_LEFS) $(ECO_TOP_GDS) $(PLATFORM_DIR)/sg13g2.map \
	  --outputs $(ECO_TOP)/final.gds --log $(ECO_TOP)/logs/gds.log \
	  -- $(KLAYOUT_PYTHON) scripts/flow_gds.py --def $(ECO_TOP)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
	     $(foreach lef,$(ECO_TOP_LEFS),--lef $(lef)) $(foreach gds,$(ECO_TOP_GDS),--gds $(gds)) --out $(ECO_TOP)/final.gds

eco-layout: eco-timing eco-abstract eco-gds eco-synth

# Sign-off of both levels under the ECO's configurations, partition first,
# then the project's own checks on the ECO's layouts
eco-signoff: eco-layout
	@status=0; \
	for config in $(ECO_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

eco-own-checks:
	@status=0; \
	PARTITION_OUT=$(ECO_SIGNOFF)/cdu_partition_entries TOP_OUT=$(ECO_SIGNOFF)/cdu_top_entries \
	  REPORT_DIR=$(ECO_DIR)/checks/flat_timing tools/flat_timing.sh || status=1; \
	$(PYTHON) scripts/check_hold_buffers.py --def $(ECO_PART)/final.def \
	  --lef $(CELL_LEF) --lef $(KIT_SRAM)/lef/$(HIST_MACRO).lef || status=1; \
	$(PYTHON) scripts/check_hold_buffers.py --def $(ECO_TOP)/final.def \
	  --lef $(CELL_LEF) --lef $(KIT_SRAM)/lef/$(STORE_MACRO).lef --lef $(ECO_PART)/cdu_partition.lef || status=1; \
	$(PYTHON) scripts/check_ir_split.py --partition $(ECO_SIGNOFF)/cdu_partition_entries/report.json \
	  --top $(ECO_SIGNOFF)/cdu_top_entries/report.json || status=1; \
	$(PYTHON) scripts/check_power_share.py --top $(ECO_SIGNOFF)/cdu_top_entries --partition $(ECO_SIGNOFF)/cdu_partition_entries \
	  --max-mw $(TOP_OWN_POWER_MW) || status=1; \
	PARTITION_NETLIST=$(ECO_PART)/final.v tools/scan_shift.sh cdu_partition || status=1; \
	PARTITION_NETLIST=$(ECO_PART)/final.v TOP_NETLIST=$(ECO_TOP)/final.v \
	  tools/scan_shift.sh cdu_top || status=1; \
	OUT=$(ECO_DIR)/checks/xcheck tools/xcheck.sh $(foreach file,$(ECO_RTL),--replace $(file)) || status=1; \
	OUT=$(ECO_DIR)/checks/xcheck_netlist PARTITION_NETLIST=$(ECO_PART)/final.v TOP_NETLIST=$(ECO_TOP)/final.v \
	  tools/xcheck.sh --netlist || status=1; \
	$(PYTHON) scripts/cell_list.py check $(ECO_PART)/final.def --report $(ECO_REPORTS)/excluded_final.rpt || status=1; \
	$(PYTHON) scripts/cell_list.py check $(ECO_TOP)/final.def --report $(ECO_TOP)/excluded_final.rpt || status=1; \
	$(PYTHON) scripts/spare_list.py --def $(ECO_PART)/final.def --list $(ECO_REPORTS)/spares.csv --lef $(CELL_LEF) --expect-used 0 || status=1; \
	$(MAKE) --no-print-directory test-entry-reset || status=1; \
	{ $(MAKE) --no-print-directory handoff ECO=entry_reset && \
	  $(MAKE) --no-print-directory check-views ECO=entry_reset; } || status=1; \
	if [ $$status = 0 ]; then echo "eco-own-checks: PASS"; else echo "eco-own-checks: FAIL"; fi; \
	exit $$status

# The ECO's routed partition netlist against the patched RTL, with the
# equivalence checker of the flow (sign-off's own equiv and rtl checks run
# beside it)
eco-equiv: eco-finish eco-synth
	@$(STAGE) --name eco-equiv --stamp $(ECO_DIR)/stamps/equiv \
	  --inputs $(ECO_PART)/final.v $(ECO_RTL) $(ECO_PART)/synth/stages $(EQUIV_SCRIPT) scripts/flow_strip_ports.py \
	  --settings "$(NUM_THREADS) $(EQUIV_WALL_S)" --log $(ECO_PART)/logs/equiv.log \
	  -- $(EQUIV_CMD) cdu_partition $(ECO_PART)/final.v $(ECO_PART)/synth/stages $(ECO_PART)/equiv \
	     $(CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib "$(call macro_libs,cdu_partition,slow_1p08V_125C)" "" $(ECO_RTL)

# Pictures of the ECO's partition with the tie-high cells marked: the whole
# partition, and the hit FIFO's area at the scale of the cells
ECO_IMAGE_WINDOW := 240 40 510 270
eco_image = $(KLAYOUT_PYTHON) scripts/flow_image.py --def $(ECO_PART)/final.def --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,cdu_partition),--lef $(lef)) --mark 'eco_entry_tie_*'

eco-image: eco-finish
	@mkdir -p $(IMAGES)
	@$(eco_image) --out $(IMAGES)/cdu_partition_entries.png --width 700 --mark-size 14
	@$(eco_image) --out $(IMAGES)/cdu_partition_entries_ties.png --width 900 --window $(ECO_IMAGE_WINDOW) --mark-size 4

# The held-stage case of a BX reset that meets a word in the hit FIFO, with
# each partition's core-side copy of the reset held for the constraints'
# 8 ns: release 2.0's RTL and routed partition must fail it, the patched RTL
# and the ECO's partition netlist must pass it. ENTRY_RTL_ONLY=1 leaves out
# the netlists, for CI.
ENTRY_RTL_ONLY ?=

.PHONY: test-entry-reset
test-entry-reset: eco-source $(if $(ENTRY_RTL_ONLY),,eco-finish)
	@tests/test_entry_reset.sh --rtl $(ECO_SRC)/rtl --cases $(ECO_SRC)/tests/cases/entry_reset --ref-commit 3d336af \
	  $(if $(ENTRY_RTL_ONLY),--rtl-only,--netlist $(ECO_PART)/final.v --ref-netlist $(BUILD)/cdu_partition/final.v)

# Core-clock arrival at every register of each level and of the hierarchy
# read flat, on the ECO's partition and release 2.0's top
.PHONY: eco-flat-skew
eco-flat-skew: eco-abstract eco-top
	@set -e; mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs; rm -f $(ECO_TOP)/reports/flat_skew.rpt; \
	$(foreach corner,$(ROUTED_CORNERS),$(foreach scope,$(FLAT_SCOPES), \
	  env CELL_DIR=$(CELLS) FLAT_CORNER=$(corner) FLAT_SCOPE=$(scope) \
	    FLAT_MACRO_LIBS="$(call flat_macro_libs,$(scope),$(corner))" \
	    PARTITION_LIB=$(ECO_PART)/cdu_partition_$(ROLE_$(corner)).lib \
	    PARTITION_NETLIST=$(ECO_PART)/final.v TOP_NETLIST=$(ECO_TOP)/final.v \
	    PARTITION_SPEF=$(ECO_PART)/final.spef TOP_SPEF=$(ECO_TOP)/final.spef \
	    FLOW_SDC=$(call flat_sdc,$(scope)) REPORT=$(ECO_TOP)/reports/flat_skew_$(scope)_$(corner).rpt \
	    ARRIVALS=$(ECO_TOP)/reports/flat_skew_$(scope)_$(corner).tsv \
	    $(PNR_CMD) flow/flat_skew.tcl > $(ECO_TOP)/logs/flat_skew_$(scope)_$(corner).log 2>&1; \
	  cat $(ECO_TOP)/reports/flat_skew_$(scope)_$(corner).rpt >> $(ECO_TOP)/reports/flat_skew.rpt;)) \
	cat $(ECO_TOP)/reports/flat_skew.rpt
