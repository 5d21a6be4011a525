# Synthesis of one level on the restricted library, driven by tools.mk

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries: restricted cells first, since the first gives the units
read_liberty -dont_use [env_list SYNTH_DONT_USE] $::env(SYNTH_CELL_LIB)
foreach lib [env_list SYNTH_MACRO_LIBS] { read_liberty $lib }
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef [env_list SYNTH_MACRO_LEFS] { read_lef $lef }
set_thread_count $::env(SYNTH_THREADS)

# Registers pair by name with the RTL, and none holds its complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set parameters {}
foreach parameter [env_list SYNTH_PARAMETERS] { lappend parameters -parameter $parameter }
set blackboxes {}
foreach box [env_list SYNTH_BLACKBOXES] { lappend blackboxes -blackbox $box }
read_rtl -top $top {*}$parameters {*}$blackboxes {*}[env_list SYNTH_RTL]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The wrapper's gate cells stay, including one whose enable is constant
set_dont_touch [get_cells -hierarchical -quiet *u_icg]

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
