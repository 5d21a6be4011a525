# Port flops clocked at the mean arrival
#
# The seed and road budgets count from the mean clock arrival over the top's
# registers, so a port flop clocked early loses setup on its input and a
# late one on its output. The tree builder balances the port flops against
# every sink, but the road port's output flops sit behind a clock gate whose
# branch came out 0.11 ns before the mean on the global routes of
# top-route-77. Each leaf net that clocks port flops earlier than the mean
# by more than PORT_CLOCK_MIN_GAP gets a buffer in front of those flops'
# clock pins, of the size in PORT_CLOCK_CELLS that lands nearest the mean.
#
# Settings: PORT_CLOCK_FLOPS (instance name patterns), PORT_CLOCK_CELLS,
# PORT_CLOCK_MIN_GAP (ns). The corner is CLOCK_BALANCE_CORNER.

proc port_clock_midway {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r +(\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
        error "port clock: no arrival of $clock at [get_full_name $pin] in the $corner corner:\n$text"
    }
    return [expr {($early + $late) / 2}]
}

proc group_arrival {pins corner clock} {
    set arrivals [lmap pin $pins { port_clock_midway $pin $corner $clock }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc balance_port_clocks {report clock corner} {
    set block [ord::get_db_block]
    set patterns [setting PORT_CLOCK_FLOPS]
    set cells [setting PORT_CLOCK_CELLS]
    set least [setting PORT_CLOCK_MIN_GAP]
    set handle [open $report w]
    set mean [mean_clock_arrival $clock $corner]
    puts $handle [format "Port flops against the top registers' mean midway arrival %.3f ns at the %s corner" $mean $corner]

    # Port flops' clock pins by the net that clocks them
    set groups {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name [$pin instance]]
        set matched 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
        if {!$matched} { continue }
        set inst [$block findInst $name]
        set net [[$inst findITerm CLK] getNet]
        dict lappend groups [$net getName] $pin
    }
    if {[dict size $groups] == 0} { error "port clock: no register matches $patterns" }

    set count 0
    dict for {net_name pins} $groups {
        set before [group_arrival $pins $corner $clock]
        set gap [expr {$mean - $before}]
        set line [format "%-32s %2d flops at %.3f, gap %+.3f" $net_name [llength $pins] $before $gap]
        if {$gap < $least} {
            puts $handle "$line, kept"
            continue
        }
        # Beside the flops, at their clock pins' centre
        set xs {}
        set ys {}
        foreach pin $pins {
            set inst [$block findInst [get_full_name [$pin instance]]]
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
        set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        # Each size is judged by the change that it makes on the placement's
        # estimate, added to the arrival on the global routes
        estimate_parasitics -placement
        set placed [group_arrival $pins $corner $clock]
        global_route -start_incremental
        set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pins -location [list $x $y] \
            -buffer_name port_clock_$count -net_name port_clock_$count]
        set best ""
        foreach cell $cells {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set predicted [expr {$before + [group_arrival $pins $corner $clock] - $placed}]
            if {$best eq "" || abs($mean - $predicted) < $best_gap} {
                set best $cell
                set best_gap [expr {abs($mean - $predicted)}]
            }
        }
        replace_cell $buffer $best
        detailed_placement
        global_route -end_incremental -congestion_iterations 100
        estimate_parasitics -global_routing
        set after [group_arrival $pins $corner $clock]
        puts $handle [format "%s, %s in front: %.3f, gap %+.3f" $line $best $after [expr {$mean - $after}]]
        incr count
    }
    puts $handle [format "top registers' mean after: %.3f" [mean_clock_arrival $clock $corner]]
    close $handle
    puts [exec cat $report]
}
