# Placement: global placement, scan stitch, timing repair, detailed placement

source flow/views.tcl
read_design
set_routing_layers -signal [setting SIGNAL_LAYERS]
set density [setting PLACE_DENSITY]

# First placement, which gives the scan order
global_placement -density $density
source flow/scan_stitch.tcl

# Timing-driven placement with the chains in
global_placement -density $density -timing_driven -skip_initial_place
estimate_parasitics -placement

# Electrical and timing repair
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

# Reports at the slow corner
estimate_parasitics -placement
file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/place
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
report_worst_slack -max > $report.summary.rpt
report_tns >> $report.summary.rpt
report_worst_slack -min >> $report.summary.rpt
foreach clock {clk_core clk_bx} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -to [all_registers -clock $clock -data_pins]]
    foreach path $paths {
        puts "worst $clock slack [format %.3f [get_property $path slack]]"
    }
}
report_design_area >> $report.summary.rpt
report_design_area

save_stage
write_verilog $::env(OUTPUT).v
