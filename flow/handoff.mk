# Hand-off views of both levels, written from the signed-off databases of
# the build folder. Included by the Makefile after the flow's rules.

HANDOFF := $(BUILD)/handoff
LEVELS := cdu_partition cdu_top
HANDOFF_MANIFEST := handoff/manifest.rst

# The view sessions take a thread count of their own. The layout stages keep
# NUM_THREADS, which their stamps record, so a change there reruns them.
HANDOFF_THREADS ?= 4
HANDOFF_PNR_CMD = $(subst -threads $(NUM_THREADS),-threads $(HANDOFF_THREADS),$(PNR_CMD))

# Capacitance scale of each corner's parasitics, the same as the ECO reads
SPEF_SCALE_slow_1p08V_125C := 1.12
SPEF_SCALE_typ_1p20V_25C := 1.0
SPEF_SCALE_fast_1p32V_m40C := 0.88

# Constraints by mode and the files that they source
handoff_sdc = constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/$(1).sdc constraints/cdu_clocks.sdc

# Macro timing for the view sessions: the kit's SRAMs, and the hand-off
# Liberty of a hardened block, so that the top's views rest on the same
# partition model that is handed off
handoff_macro_libs = $(foreach macro,$(MACROS_$(1)),$(call sram_lib,$(macro),$(2))) \
	$(foreach block,$(HARD_$(1)),$(HANDOFF)/$(block)/$(block)_$(2).lib)

# Every file handed off for a level
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) \
	$(1).v $(1)_physical.v $(foreach corner,$(CORNERS),$(1)_$(corner).spef) $(notdir $(call handoff_sdc,$(1))) \
	$(1)_spares.csv)

# One view session: $(1) level, $(2) lef or a corner, $(3) the view
handoff_session = env LEVEL=$(1) INPUT=$(BUILD)/$(1)/final.odb VIEW=$(3) \
	  SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef FLOW_SDC=$(call flow_sdc,$(1)) \
	  CELL_DIR=$(CELLS) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$(2) \
	  MACRO_LIBS_SLOW="$(call handoff_macro_libs,$(1),slow_1p08V_125C)" \
	  MACRO_LIBS_TYP="$(call handoff_macro_libs,$(1),typ_1p20V_25C)" \
	  MACRO_LIBS_FAST="$(call handoff_macro_libs,$(1),fast_1p32V_m40C)" \
	  $(HANDOFF_PNR_CMD) flow/handoff_views.tcl

define handoff_rules

.PHONY: handoff-$(1) handoff-$(1)-spef handoff-$(1)-netlist handoff-$(1)-views

# Parasitics of each corner, scaled from the nominal extraction
handoff-$(1)-spef: $(1)-eco
	@$$(STAGE) --name handoff-$(1)-spef --stamp $$(BUILD)/$(1)/stamps/handoff_spef \
	  --inputs $$(BUILD)/$(1)/final.spef scripts/flow_spef_corner.py \
	  --outputs $$(foreach corner,$$(CORNERS),$$(HANDOFF)/$(1)/$(1)_$$(corner).spef) \
	  --log $$(BUILD)/$(1)/logs/handoff_spef.log \
	  -- bash -c 'set -e; $$(foreach corner,$$(CORNERS),$$(PYTHON) scripts/flow_spef_corner.py \
	     $$(BUILD)/$(1)/final.spef $$(SPEF_SCALE_$$(corner)) $$(HANDOFF)/$(1)/$(1)_$$(corner).spef;)'

# Netlists with and without the physical-only cells
handoff-$(1)-netlist: $(1)-eco
	@$$(STAGE) --name handoff-$(1)-netlist --stamp $$(BUILD)/$(1)/stamps/handoff_netlist \
	  --inputs $$(BUILD)/$(1)/final.odb flow/handoff_netlist.tcl \
	  --outputs $$(HANDOFF)/$(1)/$(1).v $$(HANDOFF)/$(1)/$(1)_physical.v \
	  --log $$(BUILD)/$(1)/logs/handoff_netlist.log \
	  -- env INPUT=$$(BUILD)/$(1)/final.odb NETLIST=$$(HANDOFF)/$(1)/$(1).v \
	     PHYSICAL_NETLIST=$$(HANDOFF)/$(1)/$(1)_physical.v $$(HANDOFF_PNR_CMD) flow/handoff_netlist.tcl

# Abstract LEF, then the Liberty of each corner in a session of its own, from
# the flow's constraints and that corner's parasitics
handoff-$(1)-views: $(1)-eco handoff-$(1)-spef $$(foreach block,$$(HARD_$(1)),handoff-$$(block)-views)
	@$$(STAGE) --name handoff-$(1)-views --stamp $$(BUILD)/$(1)/stamps/handoff_views \
	  --inputs $$(BUILD)/$(1)/final.odb $$(foreach corner,$$(CORNERS),$$(HANDOFF)/$(1)/$(1)_$$(corner).spef) \
	     flow/handoff_views.tcl flow/views.tcl $$(call flow_sdc,$(1)) constraints/$(1).sdc constraints/cdu_clocks.sdc \
	     $$(CELLS) $$(foreach corner,$$(CORNERS),$$(call handoff_macro_libs,$(1),$$(corner))) \
	  --outputs $$(HANDOFF)/$(1)/$(1).lef $$(foreach corner,$$(CORNERS),$$(HANDOFF)/$(1)/$(1)_$$(corner).lib) \
	  --log $$(BUILD)/$(1)/logs/handoff_views.log \
	  -- bash -c 'set -e; $$(call handoff_session,$(1),lef,$$(HANDOFF)/$(1)/$(1).lef); \
	     $$(foreach corner,$$(CORNERS),$$(call handoff_session,$(1),$$(corner),$$(HANDOFF)/$(1)/$(1)_$$(corner).lib);)'

# GDS, already merged with the kit's cells and macros, the constraints and
# the spare cells' list
handoff-$(1): $(1)-gds handoff-$(1)-spef handoff-$(1)-netlist handoff-$(1)-views
	@cp $$(BUILD)/$(1)/final.gds $$(HANDOFF)/$(1)/$(1).gds
	@cp $$(call handoff_sdc,$(1)) $$(HANDOFF)/$(1)/
	@cp $$(BUILD)/$(1)/reports/spares.csv $$(HANDOFF)/$(1)/$(1)_spares.csv
	@find $$(HANDOFF)/$(1) -mindepth 1 -maxdepth 1 $$(foreach file,$$(call handoff_files,$(1)),! -name $$(notdir $$(file))) \
	  -printf "handoff-$(1): stale %f removed\n" -exec rm -rf {} +

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The manifest takes HEAD as the layout commit. The stamps keep no commit,
# but every layout stage above was either kept because its inputs equal this
# checkout's or rebuilt from them.
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))
	@$(PYTHON) scripts/manifest.py --handoff $(HANDOFF) --out $(HANDOFF_MANIFEST) --levels $(LEVELS) \
	  --corners $(CORNERS) --modes func shift --spef-scale $(foreach corner,$(CORNERS),$(corner)=$(SPEF_SCALE_$(corner)))
	@echo "handoff: views of $(LEVELS) in $(HANDOFF), manifest $(HANDOFF_MANIFEST)"

# The views against the layouts they came from, and the top timed on the
# partition's views against the same layout timed flat
VIEWS_REPORT_DIR := $(BUILD)/checks/views

.PHONY: check-views test-views
check-views:
	@status=0; \
	$(foreach level,$(LEVELS),$(PYTHON) scripts/check_views.py ports --level $(level) --rtl rtl/$(level).sv \
	  --def $(BUILD)/$(level)/final.def --cell-lef $(CELL_LEF) --netlist $(HANDOFF)/$(level)/$(level).v \
	  --physical-netlist $(HANDOFF)/$(level)/$(level)_physical.v --lef $(HANDOFF)/$(level)/$(level).lef \
	  $(foreach corner,$(CORNERS),--liberty $(corner)=$(HANDOFF)/$(level)/$(level)_$(corner).lib) || status=1;) \
	$(PYTHON) scripts/check_views.py timing --top cdu_top --block cdu_partition --instances u_part0 u_part1 u_part2 u_part3 \
	  --handoff $(HANDOFF) --top-layout $(BUILD)/cdu_top/final.def --timer "$(HANDOFF_PNR_CMD)" \
	  --lef $(TECH_LEF) $(CELL_LEF) $(KIT_SRAM)/lef/$(STORE_MACRO).lef --block-lef $(KIT_SRAM)/lef/$(HIST_MACRO).lef \
	  $(foreach corner,$(CORNERS),--corner $(corner)=$(CELLS)/sg13g2_stdcell_$(corner).lib,$(call sram_lib,$(STORE_MACRO),$(corner)) \
	    --block-lib $(corner)=$(call sram_lib,$(HIST_MACRO),$(corner))) \
	  --mode func=constraints/cdu_top.func.sdc --mode shift=constraints/cdu_top.shift.sdc \
	  --block-sdc constraints/cdu_partition.sdc \
	  --report-dir $(VIEWS_REPORT_DIR) || status=1; \
	if [ $$status = 0 ]; then echo "check-views: PASS"; else echo "check-views: FAIL"; fi; \
	exit $$status

test-views: cells
	@CELL_DIR=$(CELLS) bash tests/test_views.sh

# The timer command, for the check's tests
.PHONY: views-timer
views-timer:
	@echo '$(HANDOFF_PNR_CMD)'
