# Store macros' read clocks taken ahead of their data registers
#
# The store's read data take 6.56 ns at the slow corner, 6.89 ns with the
# derate, so at 8.00 ns little is left for the wire, the register's setup
# and any lateness of the macro's clock against the register's. The tree
# builder balances the macro's read clock pin like any sink, and on the
# 8.00 ns baseline it arrived 0.26 ns after the data registers behind
# their clock gate once extracted (top-route-75), where the placement's
# estimate had it 0.03 ns early. On the global routes, each listed macro
# pin whose late arrival comes after the mean early arrival of its data
# registers, as a setup check sees them, is moved up its branch, one buffer
# at a time, onto the first net that reaches it no later than that mean,
# and a buffer left without loads is removed. Each move is routed again
# before the pin is measured.
#
# Setting: MACRO_CLOCK_ADVANCE, pairs of a macro clock pin (instance/pin)
# and the instance name pattern of the registers its data feed. The corner
# is CLOCK_BALANCE_CORNER.

# The early or late arrival of the clock's rising edge at a pin
proc clock_pin_edge {pin scene clock side} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r +(\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
        error "macro clock: no arrival of $clock at [get_full_name $pin] in the $scene corner:\n$text"
    }
    return [set $side]
}

# The mean early arrival at the clock pins of the registers that match
proc register_clock_mean {pattern corner clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![string match $pattern [get_full_name [$pin instance]]]} { continue }
        set total [expr {$total + [clock_pin_edge $pin $corner $clock early]}]
        incr count
    }
    if {$count == 0} { error "macro clock: no register matches $pattern" }
    return [list [expr {$total / $count}] $count]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc advance_macro_clocks {report clock corner} {
    set block [ord::get_db_block]
    set handle [open $report w]
    puts $handle "Store macro read clocks, late arrival, against their data registers' mean early arrival, in ns at the $corner corner"
    foreach {pin_name pattern} [setting MACRO_CLOCK_ADVANCE] {
        lassign [split $pin_name /] inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "macro clock: no instance $inst_name" }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL"} { error "macro clock: $inst_name has no pin $term_name" }
        lassign [register_clock_mean $pattern $corner $clock] target count
        set pin [get_pins $pin_name]
        set arrival [clock_pin_edge $pin $corner $clock late]
        puts $handle [format "%-28s arrival %.3f, %d registers %s at %.3f, lateness %+.3f" \
            $pin_name $arrival $count $pattern $target [expr {$arrival - $target}]]
        set moves 0
        while {$arrival > $target} {
            set net [$iterm getNet]
            set driver [net_driver $net]
            if {$driver eq ""} { error "macro clock: the net at $pin_name has no driver" }
            set buffer [$driver getInst]
            set master [[$buffer getMaster] getName]
            if {![string match sg13g2_buf_* $master]} {
                puts $handle "  stops at [$buffer getName] ($master), which is no buffer"
                break
            }
            set input [$buffer findITerm A]
            set upper [$input getNet]
            if {[llength [net_loads $upper]] >= 8} {
                puts $handle "  stops under [$upper getName], which has eight loads"
                break
            }
            global_route -start_incremental
            $iterm disconnect
            $iterm connect $upper
            incr moves
            if {[llength [net_loads $net]] == 0} {
                puts $handle "  removes [$buffer getName] ($master), left without loads"
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
            global_route -end_incremental -congestion_iterations 100
            estimate_parasitics -global_routing
            set arrival [clock_pin_edge $pin $corner $clock late]
            puts $handle [format "  onto %s: arrival %.3f, lateness %+.3f" [$upper getName] $arrival [expr {$arrival - $target}]]
        }
        puts $handle [format "%-28s moved %d, arrival %.3f against %.3f" $pin_name $moves $arrival $target]
    }
    close $handle
    puts [exec cat $report]
}
