# Tool commands of the flow; the Makefile names only these variables

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck

# Synthesis: a Tcl script that reads its settings from SYNTH_* in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route: OpenROAD commands from flow/, run in batch
PNR_CMD = $(PNR_TOOL) -exit -no_splash -no_init -threads $(NUM_THREADS)

# Timer warnings that mean a constraint named nothing (a regular expression)
PNR_UNMATCHED_PATTERN := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Equivalence: a word-level reference of the RTL, a job file and the checker,
# run by a hook in a real folder
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_CMD = env EQUIV_THREADS=$(NUM_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIV_SCRIPT)
EQUIV_WALL_S ?= 1800

# Equivalence of the RTL with a release commit's RTL, clock gates as enables
EQUIV_RTL_SCRIPT := tools/equiv_rtl.sh
EQUIV_RTL_THREADS ?= 4
EQUIV_RTL_WALL_S ?= 900
EQUIV_RTL_CMD = env EQUIV_THREADS=$(EQUIV_RTL_THREADS) EQUIV_WALL_S=$(EQUIV_RTL_WALL_S) $(EQUIV_RTL_SCRIPT)

# Clock tree options of the place-and-route tool beyond OpenROAD's: a bound on
# skew, a slew aim at the registers, no inverters and no copies of the clock
# gates; the values are the level's (flow/LEVEL.mk)
pnr_tool_args = CTS_TOOL_ARGS='-max_skew $(CTS_MAX_SKEW_$(1)) -max_slew $(CTS_MAX_SLEW_$(1)) -no_inverters -no_gate_clones'

# Workload activity of the final netlists as SAIF, whole or over a window, and
# the RTL registers' value changes over the workload as VCD
POWER_ACTIVITY_CMD := tools/power_activity.sh
REGISTER_TRACE_CMD := tools/register_trace.sh
