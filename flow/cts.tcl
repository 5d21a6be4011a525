# Clock tree, timing repair behind it, detailed placement

source flow/views.tcl
read_design
set_routing_layers -signal [setting SIGNAL_LAYERS]
set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/cts

# Clock gates stay as the RTL instantiates them
set clock_gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*"]
if {[llength $clock_gates] > 0} { set_dont_touch $clock_gates }

# Tree cells: drive 2 and up
set tree_cells [setting CTS_BUF_LIST]
set_dont_use {sg13g2_buf_1 sg13g2_inv_1}

# Clock trees
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8.
# The skew bound keeps the builder from trading skew for slack, which would
# move the port flops away from the mean arrival.
estimate_parasitics -placement

# Where clk_bx keeps cells of its own, the two clocks are built one at a time,
# each with the other clock deleted, because a build rebuilds every clock that
# the constraints define. clk_bx's insertion delay sets the hit inputs' hold
# buffers, so its tree keeps release 1.1's cells.
if {[info exists ::env(CTS_BX_BUF_LIST)] && $::env(CTS_BX_BUF_LIST) ne ""} {
    delete_clock [get_clocks clk_core]
    clock_tree_synthesis -buf_list [setting CTS_BX_BUF_LIST] -root_buf [setting CTS_BX_ROOT_BUF] \
        -sink_clustering_size [setting CTS_CLUSTER_SIZE] {*}[setting CTS_TOOL_ARGS ""]
    read_sdc $::env(FLOW_SDC)
    delete_clock [get_clocks clk_bx]
}
# Cluster span, where the level bounds it
set cluster_args {}
if {[setting CTS_CLUSTER_DIAMETER 0] > 0} {
    set cluster_args [list -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER]]
}
clock_tree_synthesis -buf_list $tree_cells -root_buf [setting CTS_ROOT_BUF] \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE] {*}$cluster_args {*}[setting CTS_TOOL_ARGS ""]
unset_dont_use {sg13g2_buf_1 sg13g2_inv_1}

# Constraints again, now with propagated clocks and the port budgets at the
# register nearest the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_max_fanout 8 [current_design]
estimate_parasitics -placement
report_clock_skew > $report.skew_tree.rpt

# Partition clock pins delayed to the top registers' mean (top only)
if {[info exists ::env(CLOCK_BALANCE_BLOCKS)]} {
    source flow/clock_balance.tcl
    balance_block_clocks $report.clock_balance.rpt
}

# Setup and slew repair
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN 0]

# Hold repair with plain buffers
repair_hold $report.hold_buffers.rpt

detailed_placement
check_placement -verbose
global_connect

# Reports at both corners
estimate_parasitics -placement
report_clock_skew > $report.skew.rpt
report_clock_skew -hold >> $report.skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report.hold.rpt
corner_summary $report.summary.rpt
report_design_area >> $report.summary.rpt
puts [exec cat $report.summary.rpt]

save_stage
write_verilog $::env(OUTPUT).v
