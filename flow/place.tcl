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

# Spare clusters, made after global placement so that it is the same as without them
source flow/spares.tcl
estimate_parasitics -placement

# A buffer at each port, then electrical and timing repair
buffer_ports -inputs -outputs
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

# Worst setup slack inside each clock and between the clocks
set handle [open $report.clocks.rpt w]
foreach from {clk_core clk_bx} {
    foreach to {clk_core clk_bx} {
        set slack ""
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1] {
            set value [get_property $path slack]
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
        if {$slack ne ""} {
            puts $handle [format "setup %-8s to %-8s worst slack %.3f" $from $to $slack]
        }
    }
}
close $handle
report_checks -from [get_clocks clk_core] -to [get_clocks clk_core] -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} > $report.setup_clk_core.rpt
report_design_area >> $report.summary.rpt
report_design_area

save_stage
write_verilog $::env(OUTPUT).v
