# Generated tables and pictures of the integration notes, from a build and
# its whole sign-off runs. Included by the Makefile.
#   make docs-tables DOC_FLOW=build/flow DOC_SIGNOFF=build/signoff \
#     DOC_SOURCE_cdu_partition="layout partition-14, sign-off run signoff-6" ...

DOC_FLOW ?= build/flow
DOC_SIGNOFF ?= build/signoff
DOC_OUT ?= doc/generated
DOC_IMAGES ?= doc/images
DOC_WORK ?= build/docs
DOC_TILE_UM ?= 50
# Spare cells as name,master,x,y,level; empty while the flow writes none
DOC_SPARES ?= $(DOC_FLOW)/cdu_partition/reports/spares.csv $(DOC_FLOW)/cdu_top/reports/spares.csv
DOC_PDK_ROOT ?= $(PDK_ROOT)
DOC_PYTHON ?= python3
# power_map.py draws with KLayout's Python module and needs NumPy
DOC_DRAW_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Captions name the layouts and runs that the figures come from
DOC_SOURCE_cdu_partition ?= $(DOC_FLOW)/cdu_partition and $(DOC_SIGNOFF)/cdu_partition
DOC_SOURCE_cdu_top ?= $(DOC_FLOW)/cdu_top and $(DOC_SIGNOFF)/cdu_top
DOC_SOURCE ?= $(DOC_FLOW) and $(DOC_SIGNOFF)

DOC_CELL_LEF := $(DOC_FLOW)/cells/sg13g2_stdcell.lef
DOC_SRAM_LEF := $(DOC_PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
DOC_PARTITION_LEF := $(DOC_FLOW)/cdu_partition/cdu_partition.lef
DOC_LEFS := --lef $(DOC_CELL_LEF) --lef $(DOC_SRAM_LEF)/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
	--lef $(DOC_SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --lef $(DOC_PARTITION_LEF)
doc_sdc = --sdc func=$(DOC_SIGNOFF)/$(1)/timing/func/slow_1p08V_125C/effective.sdc \
	--sdc shift=$(DOC_SIGNOFF)/$(1)/timing/shift/slow_1p08V_125C/effective.sdc

.PHONY: docs-tables
docs-tables:
	@set -e; \
	$(DOC_PYTHON) scripts/pin_table.py --level cdu_partition --def $(DOC_FLOW)/cdu_partition/final.def \
	  $(DOC_LEFS) $(call doc_sdc,cdu_partition) --source "$(DOC_SOURCE_cdu_partition)" --out $(DOC_OUT); \
	$(DOC_PYTHON) scripts/pin_table.py --level cdu_top --def $(DOC_FLOW)/cdu_top/final.def \
	  --partition-def $(DOC_FLOW)/cdu_partition/final.def \
	  $(DOC_LEFS) $(call doc_sdc,cdu_top) --source "$(DOC_SOURCE_cdu_top)" --out $(DOC_OUT); \
	$(DOC_DRAW_PYTHON) scripts/power_map.py --level cdu_partition --def $(DOC_FLOW)/cdu_partition/final.def \
	  --signoff $(DOC_SIGNOFF)/cdu_partition $(DOC_LEFS) --tile $(DOC_TILE_UM) \
	  --source "$(DOC_SOURCE_cdu_partition)" --image $(DOC_IMAGES)/cdu_partition_power_density.png --out $(DOC_OUT); \
	$(DOC_DRAW_PYTHON) scripts/power_map.py --level cdu_top --def $(DOC_FLOW)/cdu_top/final.def \
	  --signoff $(DOC_SIGNOFF)/cdu_top \
	  --block cdu_partition=$(DOC_FLOW)/cdu_partition/final.def,$(DOC_SIGNOFF)/cdu_partition \
	  --block-source "$(DOC_SOURCE_cdu_partition)" \
	  $(DOC_LEFS) --tile $(DOC_TILE_UM) --width 1000 \
	  --source "$(DOC_SOURCE_cdu_top)" --image $(DOC_IMAGES)/cdu_top_power_density.png --out $(DOC_OUT); \
	$(DOC_PYTHON) scripts/doc_tables.py clocks --flow $(DOC_FLOW) --signoff $(DOC_SIGNOFF) \
	  --pdk-root $(DOC_PDK_ROOT) --jobs 4 --work $(DOC_WORK)/clocks --source "$(DOC_SOURCE)" --out $(DOC_OUT); \
	$(DOC_PYTHON) scripts/doc_tables.py chains --flow $(DOC_FLOW) --source "$(DOC_SOURCE)" --out $(DOC_OUT); \
	$(DOC_PYTHON) scripts/doc_tables.py cells --flow $(DOC_FLOW) --source "$(DOC_SOURCE)" --out $(DOC_OUT); \
	$(DOC_PYTHON) scripts/doc_tables.py spares $(if $(DOC_SPARES),$(foreach list,$(DOC_SPARES),--csv $(list)),--placeholder) \
	  --source "$(DOC_SOURCE)" --out $(DOC_OUT)
