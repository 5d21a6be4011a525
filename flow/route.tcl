# Fill, detailed route, and the routed reports

set ::clock_tree_built 1
source flow/views.tcl
read_design
file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/route
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
foreach {layer adjustment} [setting ROUTE_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Fillers go in before detailed routing, so that their pins are routed around.
# Decap cells are left out, since they break the kit's rule M1.b.
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# The guides of the previous stage are made again from its wires
global_route
detailed_route -output_drc $report.drc.rpt -droute_end_iter [setting DROUTE_END_ITER 64] \
    -bottom_routing_layer [lindex [split [setting SIGNAL_LAYERS] -] 0] \
    -top_routing_layer [lindex [split [setting SIGNAL_LAYERS] -] 1] -verbose 1
set antenna_count [check_antennas -report_file $report.antenna.rpt]
source flow/keepout.tcl
strap_keepouts remove
macro_keepouts remove

# The database goes out before extraction, which drops the router's patches
save_stage
write_verilog $::env(OUTPUT).v

# Routed timing on extracted wires
extract_wires $::env(OUTPUT).spef
foreach corner [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $corner $::env(OUTPUT).spef
}
corner_summary $report.summary.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_clock_skew > $report.skew.rpt
report_clock_skew -hold >> $report.skew.rpt
report_design_area >> $report.summary.rpt
set handle [open $report.summary.rpt a]
puts $handle "antenna violations: $antenna_count"
close $handle
puts [exec cat $report.summary.rpt]
