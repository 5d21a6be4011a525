# Partition clock pins balanced against the top's registers
#
# The tree builder balances each partition's clock pin by the clock tree path
# of its timing view, but the partitions' registers still came out 0.09 to
# 0.22 ns earlier on average than the top's own registers at the slow corner,
# whose gated branches are the latest. Read flat, that spread the core clock
# over 0.721 ns against the limit of 0.7 ns (signoff-9). After the tree, each
# partition pin whose registers' mean arrival lies more than half a buffer's
# delay before the top registers' mean gets buffers in front of it, one at a
# time, until the two means meet at the balancing corner.
#
# The partition's own tree scales more between the corners than the top's,
# whose long wires scale less than its cells, so the means can meet at one
# corner only. Balanced at the slow corner, the partitions come out 0.06 to
# 0.16 ns early at the fast one (top-route-66). Balanced at the fast corner,
# two of them took four buffers and came out 0.37 ns late at the slow one,
# and the flat spread there grew to 0.578 ns (top-route-67). The balancing
# corner is the slow one, where the skew limit binds. The flat timing check
# counts the port budgets from the mean arrival over every register, so the
# hold repair gives the input ports' registers whatever part of that mean
# lies before the top's own at the fast corner as more margin
# (PORT_HOLD_MARGIN in flow/views.tcl).
#
# Settings: CLOCK_BALANCE_BLOCKS (instances), CLOCK_BALANCE_PIN (their clock
# pin), CLOCK_BALANCE_CLOCK, CLOCK_BALANCE_CORNER (the corner whose means
# meet), CLOCK_BALANCE_INNER (corner and file pairs; each file is written
# with the partition's views and gives the mean latency from its clock pin to
# its registers at that corner, in ns), CLOCK_BALANCE_CELL, CLOCK_BALANCE_MAX
# (buffers a pin at most), CLOCK_BALANCE_MIN_GAP (the least gap, in ns, that
# a first buffer is put in for) and CLOCK_BALANCE_LAST_CELLS (sizes that the
# last buffer of a pin may take, if given).

# The midway arrival (between early and late) of the clock's rising edge at a pin
proc clock_pin_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r +(\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
        error "clock balance: no arrival of $clock at [get_full_name $pin] in the $scene corner:\n$text"
    }
    return [expr {($early + $late) / 2}]
}

proc read_inner_latency {file clock_pin} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "^$clock_pin\\s+(\[0-9.\]+)\\s+(\[0-9\]+)\\s*$" $text -> latency registers]} {
        error "clock balance: $file does not give the latency behind $clock_pin: '$text'"
    }
    return $latency
}

proc balance_block_clocks {report} {
    set blocks [setting CLOCK_BALANCE_BLOCKS]
    set clock_pin [setting CLOCK_BALANCE_PIN]
    set clock [setting CLOCK_BALANCE_CLOCK]
    set corner [setting CLOCK_BALANCE_CORNER]
    set cell [setting CLOCK_BALANCE_CELL]
    set most [setting CLOCK_BALANCE_MAX]
    set least [setting CLOCK_BALANCE_MIN_GAP]
    set inner {}
    foreach {scene file} [setting CLOCK_BALANCE_INNER] {
        dict set inner $scene [read_inner_latency $file $clock_pin]
    }
    set scenes [dict keys $inner]
    if {$corner ni $scenes} { error "clock balance: no latency file for the balancing corner $corner" }
    set block [ord::get_db_block]
    set handle [open $report w]
    puts $handle "Partition clock pins against the top registers' mean, midway arrivals in ns, balanced at the $corner corner"
    dict for {scene latency} $inner {
        puts $handle [format "latency behind %s in the partition's views, %s: %.3f" $clock_pin $scene $latency]
    }
    estimate_parasitics -placement
    set top_mean {}
    foreach scene $scenes { dict set top_mean $scene [mean_clock_arrival $clock $scene] }
    foreach name $blocks {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "clock balance: no instance $name" }
        set pin [get_pins $name/$clock_pin]
        # Place new buffers just outside the partition's edge at its clock pin
        set iterm [$inst findITerm $clock_pin]
        set box [$iterm getBBox]
        set outline [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set north [expr {abs([$box yMax] - [$outline yMax]) < abs([$box yMin] - [$outline yMin])}]
        set y [expr {$north ? [ord::dbu_to_microns [$outline yMax]] + 6 : [ord::dbu_to_microns [$outline yMin]] - 6}]
        set step 0.0
        set added 0
        while 1 {
            set line [format "%-8s buffers %d" $name $added]
            foreach scene $scenes {
                set arrival [expr {[clock_pin_arrival $pin $scene $clock] + [dict get $inner $scene]}]
                set gap [expr {[dict get $top_mean $scene] - $arrival}]
                append line [format "  %s: registers' mean %.3f, top's %.3f, gap %+.3f" $scene $arrival [dict get $top_mean $scene] $gap]
                if {$scene eq $corner} { set balance_arrival $arrival; set balance_gap $gap }
            }
            puts $handle $line
            if {$added >= $most || $balance_gap < $least || ($added > 0 && $balance_gap < $step / 2)} { break }
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
                -buffer_name ${name}_clock_balance -net_name ${name}_clock_balance]
            incr added
            estimate_parasitics -placement
            set step [expr {[clock_pin_arrival $pin $corner $clock] + [dict get $inner $corner] - $balance_arrival}]
            if {$step <= 0} { error "clock balance: a buffer in front of $name/$clock_pin made it no later" }
        }

        # Last buffer's size
        # One buffer moves a pin by about 0.2 ns, so pins that take the same
        # count can stay up to that far apart. The last buffer takes the size
        # that leaves the pin nearest the top's mean.
        if {$added == 0 || ![info exists ::env(CLOCK_BALANCE_LAST_CELLS)] || $::env(CLOCK_BALANCE_LAST_CELLS) eq ""} { continue }
        set best ""
        foreach last [setting CLOCK_BALANCE_LAST_CELLS] {
            replace_cell $buffer $last
            estimate_parasitics -placement
            set gap [expr {[dict get $top_mean $corner] - [clock_pin_arrival $pin $corner $clock] - [dict get $inner $corner]}]
            puts $handle [format "%-8s last buffer %-13s %s: gap %+.3f" $name $last $corner $gap]
            if {$best eq "" || abs($gap) < $best_gap} {
                set best $last
                set best_gap [expr {abs($gap)}]
            }
        }
        replace_cell $buffer $best
        estimate_parasitics -placement
        set line [format "%-8s buffers %d, last %s" $name $added $best]
        foreach scene $scenes {
            set arrival [expr {[clock_pin_arrival $pin $scene $clock] + [dict get $inner $scene]}]
            append line [format "  %s: registers' mean %.3f, gap %+.3f" $scene $arrival [expr {[dict get $top_mean $scene] - $arrival}]]
        }
        puts $handle $line
    }
    foreach scene $scenes {
        puts $handle [format "top registers' mean after, %s: %.3f" $scene [mean_clock_arrival $clock $scene]]
    }
    close $handle
    puts [exec cat $report]
}

# Last balancing buffers sized again on the extracted wires
#
# The sizes chosen after the tree rest on the placement's estimate, and the
# routed wires moved the partitions' means by up to 0.08 ns: on top-route-78
# the four differed by 0.108 ns read flat at the slow corner, against the
# share of 0.10 ns. The global routes were no better a guide (they put the
# four 0.28 ns apart). At the ECO, with the extracted wires read, the last
# balancing buffers take again the sizes that put the four partitions'
# registers' means closest together at every corner; the wires stay valid
# for every size, since only the cell behind them changes.
proc choose_block_clock_sizes {report} {
    set blocks [setting CLOCK_BALANCE_BLOCKS]
    set clock_pin [setting CLOCK_BALANCE_PIN]
    set clock [setting CLOCK_BALANCE_CLOCK]
    set corner [setting CLOCK_BALANCE_CORNER]
    set cells [setting CLOCK_BALANCE_LAST_CELLS]
    set inner {}
    foreach {scene file} [setting CLOCK_BALANCE_INNER] {
        dict set inner $scene [read_inner_latency $file $clock_pin]
    }
    set scenes [dict keys $inner]
    set block [ord::get_db_block]
    set handle [open $report w]
    set top_mean {}
    foreach scene $scenes { dict set top_mean $scene [mean_clock_arrival $clock $scene] }
    puts $handle [format "Partition registers' means on the extracted wires against the top registers' mean (%s)" \
        [join [lmap scene $scenes { format "%s %.3f" $scene [dict get $top_mean $scene] }] ", "]]

    # Each pin's mean with each size, the other pins as they are
    set options {}
    set buffers {}
    foreach name $blocks {
        set pin [get_pins $name/$clock_pin]
        set net [[[$block findInst $name] findITerm $clock_pin] getNet]
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [string match ${name}_clock_balance* [[$iterm getInst] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        set original ""
        set sizes [list ""]
        if {$buffer ne ""} {
            set original [[$buffer getMaster] getName]
            set sizes $cells
        }
        dict set buffers $name [list $buffer $original]
        foreach cell $sizes {
            if {$cell ne ""} { replace_cell [get_cells [$buffer getName]] $cell }
            set means {}
            set line [format "%-8s %-13s" $name [expr {$cell eq "" ? "no buffer" : $cell}]]
            foreach scene $scenes {
                set arrival [expr {[clock_pin_arrival $pin $scene $clock] + [dict get $inner $scene]}]
                dict set means $scene $arrival
                append line [format "  %s: mean %.3f, gap %+.3f" $scene $arrival [expr {[dict get $top_mean $scene] - $arrival}]]
            }
            puts $handle $line
            dict set options $name $cell $means
        }
        if {$buffer ne ""} { replace_cell [get_cells [$buffer getName]] $original }
    }

    # The sizes whose pins lie closest together at the worse corner, and of
    # those within 0.01 ns, the one nearest the top's mean at the balancing
    # corner. The skew share binds the pins' spread; the top's mean only
    # sets where they sit among the top's own registers.
    set combinations [list {}]
    foreach name $blocks {
        set grown {}
        foreach combination $combinations {
            foreach cell [dict keys [dict get $options $name]] { lappend grown [concat $combination [list $name $cell]] }
        }
        set combinations $grown
    }
    set ranked {}
    foreach combination $combinations {
        set spread 0.0
        foreach scene $scenes {
            set values [lmap {name cell} $combination { dict get $options $name $cell $scene }]
            set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
        }
        set off [expr {[tcl::mathop::+ {*}[lmap {name cell} $combination {
            expr {abs([dict get $top_mean $corner] - [dict get $options $name $cell $corner])} }]] / [llength $blocks]}]
        lappend ranked [list $spread $off $combination]
    }
    set least [lindex [lsort -real -index 0 $ranked] 0 0]
    set best [lindex [lsort -real -index 1 [lmap entry $ranked { if {[lindex $entry 0] > $least + 0.01} continue; set entry }]] 0]
    puts $handle [format "chosen: spread %.3f ns at the worse corner, %.3f ns from the top's mean on average at the %s corner" \
        [lindex $best 0] [lindex $best 1] $corner]
    set chosen {}
    foreach {name cell} [lindex $best 2] {
        lassign [dict get $buffers $name] buffer original
        puts $handle [format "%-8s %s" $name [expr {$cell eq $original ? "keeps $original" : "$original, takes $cell"}]]
        if {$cell ne $original} { dict set chosen $name [list $buffer $cell] }
    }
    close $handle
    puts [exec cat $report]
    return $chosen
}

proc apply_block_clock_sizes {chosen} {
    dict for {name entry} $chosen {
        lassign $entry buffer cell
        $buffer setDoNotTouch 0
        replace_cell [get_cells [$buffer getName]] $cell
        puts "clock balance: [$buffer getName] in front of $name takes $cell"
    }
}
