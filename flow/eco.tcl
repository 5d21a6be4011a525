# ECO on the routed database: incremental repair of what extraction shows

set ::clock_tree_built 1
source flow/views.tcl
read_design
set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/eco
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
foreach {layer adjustment} [setting ROUTE_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_max_fanout 8 [current_design]
set spef $::env(BUILD_DIR)/eco.spef

# Extraction, read at each corner with sign-off's scale on capacitance
# The rules are nominal, and sign-off times the slow corner with 12% more
# capacitance and the fast one with 12% less. Read nominal, the top met
# setup by 0.59 ns here and missed it by 0.08 ns at sign-off.
# The constraints are read again once the wires are in, and the wires once
# more after them, so that the port budgets count from the extracted clock
# arrivals as in sign-off.
proc extract_and_read {spef} {
    extract_wires $spef
    set corners [lmap scene [sta::scenes] { $scene name }]
    foreach corner $corners {
        set scale [setting SPEF_SCALE_[string toupper $corner] [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]]
        puts [exec python3 scripts/flow_spef_corner.py $spef $scale $spef.$corner]
    }
    foreach round {wires constraints} {
        foreach corner $corners { read_spef -corner $corner $spef.$corner }
        if {$round eq "wires"} {
            read_sdc $::env(FLOW_SDC)
            set_max_fanout 8 [current_design]
        }
    }
    foreach corner $corners { file delete $spef.$corner }
}

# Misses on the routed wires
proc misses {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set electrical [regexp -all {VIOLATED} $text]
    return [list $setup $hold $electrical]
}
extract_and_read $spef
lassign [misses] setup_before hold_before electrical_before
corner_summary $report.before.rpt
puts "before: setup $setup_before, hold $hold_before, electrical misses $electrical_before"

# One round of repair where anything misses
# The repairs here use the level's ECO margins, which the correlation of our
# extraction with sign-off's sets (runs/correlation.rst).
source flow/keepout.tcl
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set ::env(HOLD_MARGIN) $::env(ECO_HOLD_MARGIN) }
# A level may count a hold slack under ECO_HOLD_TRIGGER as a miss, where our
# extraction has read its hold a few ps better than sign-off does.
set hold_trigger [setting ECO_HOLD_TRIGGER 0]

# Partition pins with long wires behind them
# One timing view stands for every partition, and at these pins what it
# reads depends on the cell that drives the partition's wire. Where the
# repairs left a buf_1 in front of two partitions and a buf_2 in front of
# the others, the top on the views read 10.1 ps off flat timing at
# scan_in[0] (runs/views-pin-buffers.rst). Each such pin therefore gets a
# buffer of one size just outside the partition's edge, and later repairs
# leave the buffer and its wire alone.
set pin_buffers {}
if {[info exists ::env(PIN_BUFFER_PINS)] && $::env(PIN_BUFFER_PINS) ne ""} {
    foreach name [setting PIN_BUFFER_BLOCKS] {
        foreach pin_name [setting PIN_BUFFER_PINS] {
            set buffer_name ${name}_[string trim [regsub -all {[^A-Za-z0-9]+} $pin_name _] _]_pin_buffer
            if {[llength [get_cells -quiet ${buffer_name}*]] == 0} {
                lappend pin_buffers $name $pin_name $buffer_name
            }
        }
    }
}

proc insert_pin_buffers {pin_buffers} {
    if {[llength $pin_buffers] == 0} { return }
    set block [ord::get_db_block]
    set cell [setting PIN_BUFFER_CELL]
    foreach {name pin_name buffer_name} $pin_buffers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "pin buffers: no instance $name" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "pin buffers: $name has no pin $pin_name" }
        set box [$iterm getBBox]
        set outline [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set north [expr {abs([$box yMax] - [$outline yMax]) < abs([$box yMin] - [$outline yMin])}]
        set y [expr {$north ? [ord::dbu_to_microns [$outline yMax]] + 6 : [ord::dbu_to_microns [$outline yMin]] - 6}]
        # The buffer and net names get a number appended
        set inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$pin_name] \
            -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_out]
        set buffer [$block findInst [get_full_name $inserted]]
        if {$buffer eq "NULL"} { error "pin buffers: no buffer in front of $name/$pin_name" }
        set net [lindex [lmap term [$buffer getITerms] {
            if {![$term isOutputSignal]} { continue }
            $term getNet
        }] 0]
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        puts [format "pin buffers: %s (%s) at %.2f %.2f drives %s/%s on net %s" \
            $buffer_name $cell $x $y $name $pin_name [$net getName]]
    }
}

# Partition clock pins' last balancing buffers, sized on the extracted wires
set block_clock_sizes {}
if {[info exists ::env(CLOCK_BALANCE_BLOCKS)] && [info exists ::env(CLOCK_BALANCE_LAST_CELLS)]} {
    source flow/clock_balance.tcl
    set block_clock_sizes [choose_block_clock_sizes $report.clock_balance.rpt]
}

if {[dict size $block_clock_sizes] > 0 || [llength $pin_buffers] > 0 || $setup_before < 0 || $hold_before < $hold_trigger || $electrical_before > 0} {
    # The clock network stays as the tree stage built it. Setup repair may
    # otherwise size or move tree cells to close a near miss, which moves the
    # flat skew that the top holds to its limit.
    set clock_cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set_dont_touch [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
                lappend clock_cells [$iterm getInst]
            }
        }
    }
    foreach inst $clock_cells {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }

    strap_keepouts create
    macro_keepouts create
    remove_fillers
    global_route -start_incremental
    if {[dict size $block_clock_sizes] > 0} { apply_block_clock_sizes $block_clock_sizes }
    insert_pin_buffers $pin_buffers
    repair_design
    repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN 0.05]
    repair_hold $report.hold_buffers.rpt
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report.drc.rpt -droute_end_iter [setting DROUTE_END_ITER 64] \
        -bottom_routing_layer [lindex [split [setting SIGNAL_LAYERS] -] 0] \
        -top_routing_layer [lindex [split [setting SIGNAL_LAYERS] -] 1] -verbose 1
    filler_placement [setting FILL_CELLS]
    global_connect
    check_placement -verbose
    strap_keepouts remove
    macro_keepouts remove
    foreach inst $clock_cells { $inst setPlacementStatus PLACED }
} else {
    puts "eco: nothing misses on the routed wires, the database is kept as routed"
}

# The port fences have done their work once the cells are placed. Left in
# the database, their regions stop OpenROAD's check_placement with a range
# error (signoff-8), so the final layout goes out without them.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# The database goes out before extraction, which drops the router's patches
save_stage
write_verilog $::env(OUTPUT).v

# Final reports on extracted wires
extract_and_read $::env(OUTPUT).spef
file delete $spef
set antenna_count [check_antennas -report_file $report.antenna.rpt]
corner_summary $report.summary.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_clock_skew > $report.skew.rpt
report_clock_skew -hold >> $report.skew.rpt
report_design_area >> $report.summary.rpt
# Hold buffers of all stages, which the repairs name hold*
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set handle [open $report.summary.rpt a]
puts $handle [format "hold buffers: %.1f um2 of %.1f um2 standard cells (%.2f%%)" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
puts $handle "antenna violations: $antenna_count"
puts $handle "before the ECO: setup $setup_before, hold $hold_before"
close $handle
puts [exec cat $report.summary.rpt]
