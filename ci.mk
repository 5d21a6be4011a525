# Continuous integration and the project's own sign-off checks. Included by
# the Makefile, after the flow's rules.

CI_OUT := build/ci

# Own checks on the final layouts, after the whole sign-off runs

# Power of the top's own cells and store macros at the workload, without its
# partitions (the partition's and the whole top's bounds are sign-off goals)
# At 125 MHz: 10.8 mW of the block's 57.3 mW, beside four partitions at 11.6 mW
TOP_OWN_POWER_MW := 10.8

.PHONY: own-checks
own-checks:
	@status=0; \
	PARTITION_OUT=$(SIGNOFF_OUT)/cdu_partition TOP_OUT=$(SIGNOFF_OUT)/cdu_top \
	  REPORT_DIR=$(BUILD)/checks/flat_timing tools/flat_timing.sh || status=1; \
	$(PYTHON) scripts/check_hold_buffers.py --def $(BUILD)/cdu_partition/final.def \
	  --lef $(CELL_LEF) --lef $(KIT_SRAM)/lef/$(HIST_MACRO).lef || status=1; \
	$(PYTHON) scripts/check_hold_buffers.py --def $(BUILD)/cdu_top/final.def \
	  --lef $(CELL_LEF) --lef $(KIT_SRAM)/lef/$(STORE_MACRO).lef --lef $(ABSTRACT)/cdu_partition.lef || status=1; \
	$(PYTHON) scripts/check_ir_split.py --partition $(SIGNOFF_OUT)/cdu_partition/report.json \
	  --top $(SIGNOFF_OUT)/cdu_top/report.json || status=1; \
	$(PYTHON) scripts/check_power_share.py --top $(SIGNOFF_OUT)/cdu_top --partition $(SIGNOFF_OUT)/cdu_partition \
	  --max-mw $(TOP_OWN_POWER_MW) || status=1; \
	PARTITION_NETLIST=$(BUILD)/cdu_partition/final.v tools/scan_shift.sh cdu_partition || status=1; \
	PARTITION_NETLIST=$(BUILD)/cdu_partition/final.v TOP_NETLIST=$(BUILD)/cdu_top/final.v \
	  tools/scan_shift.sh cdu_top || status=1; \
	tools/xcheck.sh || status=1; \
	tools/xcheck.sh --netlist || status=1; \
	$(PYTHON) tests/crossing/reset_spread.py cdu_partition || status=1; \
	$(PYTHON) tests/crossing/reset_spread.py cdu_top || status=1; \
	$(PYTHON) scripts/cell_list.py check $(BUILD)/cdu_partition/final.def \
	  --report $(BUILD)/cdu_partition/reports/excluded_final.rpt || status=1; \
	$(PYTHON) scripts/cell_list.py check $(BUILD)/cdu_top/final.def \
	  --report $(BUILD)/cdu_top/reports/excluded_final.rpt || status=1; \
	if [ $$status = 0 ]; then echo "own-checks: PASS"; else echo "own-checks: FAIL"; fi; \
	exit $$status

# The own checks, each on inputs that must fail it
.PHONY: test-checks
test-checks:
	@for test in tests/test_flat_timing.sh tests/test_hold_buffers.sh tests/test_ir_split.sh \
	  tests/test_scan_shift.sh tests/test_xcheck.sh tests/test_targets.sh tests/test_correlate.sh \
	  tests/test_hold_classes.sh tests/test_spares.sh tests/test_views.sh tests/test_power_share.sh \
	  tests/test_clock_period.sh tests/crossing/test_reset_spread.sh; do \
	  bash $$test || exit 1; \
	done

# CI: the function checks of both levels next to the partition's flow
# through placement, then the early runs and the target checks. Each step
# is counted, and the summary line gives the totals.
# The goals of both levels include the die outline, which only a routed
# layout measures, so CI leaves the goals out. The bench check still fails
# on a road later than 8 cycles, by the bench's own assertion; the cycles per
# packet, the lost hits and the outline are judged only in the whole
# sign-off runs.
CI_FUNCTION_CHECKS_cdu_partition := lock,design,bench,coverage,mutants
CI_FUNCTION_CHECKS_cdu_top := lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-layout
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/*.result
	@$(MAKE) --no-print-directory cells
	@$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(CI_OUT)/layout.log 2>&1; \
	wait $$function_pid; \
	cat $(CI_OUT)/function.log $(CI_OUT)/layout.log; \
	passed=$$(cat $(CI_OUT)/*.result 2>/dev/null | grep -c '^pass'); \
	failed=$$(cat $(CI_OUT)/*.result 2>/dev/null | grep -c '^fail'); \
	expected=12; \
	counted=$$((passed + failed)); \
	if [ $$counted -ne $$expected ]; then \
	  echo "ci: $$counted of $$expected steps reported"; failed=$$((failed + expected - counted)); fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci_step = if $(2); then echo pass > $(CI_OUT)/$(1).result; echo "ci step $(1): pass"; \
	else echo fail > $(CI_OUT)/$(1).result; echo "ci step $(1): FAIL"; fi

ci-function:
	@$(call ci_step,function-cdu_partition,signoff run signoff/cdu_partition.toml --only $(CI_FUNCTION_CHECKS_cdu_partition) --out $(CI_OUT)/function-cdu_partition)
	@$(call ci_step,function-cdu_top,signoff run signoff/cdu_top.toml --only $(CI_FUNCTION_CHECKS_cdu_top) --out $(CI_OUT)/function-cdu_top)
	@$(call ci_step,entry-reset-rtl,$(MAKE) --no-print-directory test-entry-reset)
	@$(call ci_step,fault-cases,$(MAKE) --no-print-directory test-fault-cases)
	@$(call ci_step,test-checks,$(MAKE) --no-print-directory test-checks)
	@$(call ci_step,check-banks,$(MAKE) --no-print-directory check-banks)

ci-layout:
	@$(call ci_step,flow,$(MAKE) --no-print-directory ci-flow)
	@$(call ci_step,early-cdu_partition,signoff run signoff/cdu_partition.toml --early $(BUILD)/cdu_partition/3_place.def --out $(CI_OUT)/early-cdu_partition)
	@$(call ci_step,targets-cdu_partition,$(PYTHON) scripts/check_targets.py --level cdu_partition --def $(BUILD)/cdu_partition/3_place.def --settings flow/cdu_partition.mk --stage placed)
	@$(call ci_step,top-place,$(MAKE) --no-print-directory cdu_top-place)
	@$(call ci_step,early-cdu_top,signoff run signoff/cdu_top.toml --early $(BUILD)/cdu_top/3_place.def --out $(CI_OUT)/early-cdu_top)
	@$(call ci_step,targets-cdu_top,$(PYTHON) scripts/check_targets.py --level cdu_top --def $(BUILD)/cdu_top/3_place.def --settings flow/cdu_top.mk --lef $(ABSTRACT)/cdu_partition.lef --stage placed --open-items tb/pending)
