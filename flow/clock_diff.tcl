# Clock network of a routed database, and what a later stage changed on it:
# a snapshot of each database at each corner, then one comparison of them

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock diff: $name is not given" }
    return $::env($name)
}

# Snapshot
# The network is traced from the clock ports through buffers, inverters and
# clock gates, so a buffer that a repair put on a clock net is found whatever
# the net's signal type.
proc write_snapshot {file} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set handle [open $file w]
    puts $handle "corner\t$::view_corner"

    set queue {}
    foreach port [setting CLOCK_PORTS] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock diff: no clock port $port" }
        lappend queue [list [$bterm getNet] $port]
    }
    set seen [dict create]
    set cells [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net clock
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] $clock

        set driver "port"
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} { set driver $pin; continue }
            if {![$iterm isInputSignal]} { continue }
            lappend loads $pin
            set master [$inst getMaster]
            set master_name [$master getName]
            set role ""
            if {[string match sg13g2_*lgcp_* $master_name]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { set role gate }
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
                set role [expr {[string match hold* [$inst getName]] ? "hold" : "tree"}]
            }
            if {$role eq ""} { continue }
            dict set cells [$inst getName] $role
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $clock] }
            }
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $micron}]
        puts $handle [join [list net [$net getName] [$net getSigType] [format %.3f $length] $driver [lsort $loads]] \t]
    }

    # Buffers that hold repair put before a clock gate's enable
    foreach name [dict keys $cells] {
        set inst [$block findInst $name]
        if {[dict get $cells $name] ne "gate"} { continue }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} { continue }
            set net [$iterm getNet]
            while {1} {
                set source ""
                foreach other [$net getITerms] { if {[$other isOutputSignal]} { set source [$other getInst] } }
                if {$source eq "" || ![string match hold* [$source getName]]} { break }
                dict set cells [$source getName] "enable"
                set net ""
                foreach input [$source getITerms] { if {[$input isInputSignal]} { set net [$input getNet] } }
                if {$net eq "" || $net eq "NULL"} { break }
            }
        }
    }

    dict for {name role} $cells {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $handle [join [list cell $name $role [[$inst getMaster] getName] \
            [format %.3f [expr {double($x) / $micron}]] [format %.3f [expr {double($y) / $micron}]] \
            [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]] \t]
    }

    # Arrival at every clock pin of a cell that the network reaches
    dict for {net_name clock} $seen {
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[dict exists $cells [$inst getName]]} {
                set kind [dict get $cells [$inst getName]]
            } elseif {[[$inst getMaster] isBlock]} {
                set kind block
            } else {
                set kind register
            }
            set pin [sta::db_to_sta_pin $iterm]
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                error "clock diff: no clock arrival at [get_full_name $pin]"
            }
            puts $handle [join [list arrival [get_full_name $pin] $kind $clock [format %.4f $early] [format %.4f $late]] \t]
        }
    }
    close $handle
}

if {[info exists ::env(CLOCK_SNAPSHOT)]} {
    set ::clock_tree_built 1
    source flow/views.tcl
    read_design
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
    } else {
        extract_wires $::env(CLOCK_SNAPSHOT).spef
        read_spef $::env(CLOCK_SNAPSHOT).spef
        file delete $::env(CLOCK_SNAPSHOT).spef
    }
    write_snapshot $::env(CLOCK_SNAPSHOT)
    exit 0
}

# Comparison
proc read_snapshot {file} {
    set snapshot [dict create corner "" net {} cell {} arrival {}]
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} { continue }
        set fields [split $line \t]
        switch [lindex $fields 0] {
            corner { dict set snapshot corner [lindex $fields 1] }
            net { dict set snapshot net [lindex $fields 1] [lrange $fields 2 end] }
            cell { dict set snapshot cell [lindex $fields 1] [lrange $fields 2 end] }
            arrival { dict set snapshot arrival [lindex $fields 1] [lrange $fields 2 end] }
            default { error "clock diff: unparsed line in $file: $line" }
        }
    }
    close $handle
    if {[dict get $snapshot corner] eq "" || [dict size [dict get $snapshot net]] == 0} {
        error "clock diff: $file holds no clock network"
    }
    return $snapshot
}

set befores [setting CLOCK_BEFORE]
set afters [setting CLOCK_AFTER]
if {[llength $befores] != [llength $afters]} { error "clock diff: CLOCK_BEFORE and CLOCK_AFTER differ in length" }
set out [open [setting REPORT] w]
set before [read_snapshot [lindex $befores 0]]
set after [read_snapshot [lindex $afters 0]]

# Cells
set old_cells [dict get $before cell]
set new_cells [dict get $after cell]
set counts [dict create]
foreach label {added removed} {
    foreach role {tree gate hold enable} { dict set counts $label,$role 0 }
}
set lines {}
dict for {name fields} $new_cells {
    lassign $fields role master x y orient status dont_touch
    if {![dict exists $old_cells $name]} {
        dict incr counts added,$role
        lappend lines [format "  added    %-6s %-16s %s at (%.2f, %.2f)" $role $master $name $x $y]
        continue
    }
    lassign [dict get $old_cells $name] old_role old_master old_x old_y old_orient old_status
    if {$old_master ne $master} {
        lappend lines [format "  resized  %-6s %s from %s to %s" $role $name $old_master $master]
    }
    if {$old_x != $x || $old_y != $y || $old_orient ne $orient} {
        lappend lines [format "  moved    %-6s %-16s %s from (%.2f, %.2f) %s to (%.2f, %.2f) %s, %.2f um" $role $master $name \
            $old_x $old_y $old_orient $x $y $orient [expr {abs($x - $old_x) + abs($y - $old_y)}]]
    }
    if {$old_status ne $status} {
        lappend lines [format "  status   %-6s %s from %s to %s" $role $name $old_status $status]
    }
}
dict for {name fields} $old_cells {
    if {![dict exists $new_cells $name]} {
        lassign $fields role master x y
        dict incr counts removed,$role
        lappend lines [format "  removed  %-6s %-16s %s at (%.2f, %.2f)" $role $master $name $x $y]
    }
}
proc role_count {cells role} {
    llength [lsearch -all -exact [lmap fields [dict values $cells] { lindex $fields 0 }] $role]
}
puts $out "Clock cells (tree buffers, clock gates, hold buffers on clock nets, hold buffers before gate enables)"
foreach role {tree gate hold enable} {
    puts $out [format "  %-6s before %5d, after %5d, added %d, removed %d" $role [role_count $old_cells $role] \
        [role_count $new_cells $role] [dict get $counts added,$role] [dict get $counts removed,$role]]
}
puts $out "Changed clock cells: [llength $lines]"
foreach line $lines { puts $out $line }

# Nets
set old_nets [dict get $before net]
set new_nets [dict get $after net]
set changes {}
set total_before 0.0
set total_after 0.0
set load_lines {}
dict for {name fields} $new_nets {
    lassign $fields type length driver loads
    set total_after [expr {$total_after + $length}]
    if {![dict exists $old_nets $name]} {
        lappend load_lines "  new net $name, driver $driver, [llength $loads] loads"
        continue
    }
    lassign [dict get $old_nets $name] old_type old_length old_driver old_loads
    if {$length != $old_length} { lappend changes [list [expr {$length - $old_length}] $name $old_length $length] }
    if {$old_driver ne $driver} { lappend load_lines "  $name: driver $old_driver became $driver" }
    set gained {}
    foreach load $loads { if {$load ni $old_loads} { lappend gained $load } }
    set lost {}
    foreach load $old_loads { if {$load ni $loads} { lappend lost $load } }
    if {[llength $gained] || [llength $lost]} {
        lappend load_lines "  $name: loads gained {$gained}, lost {$lost}"
    }
    if {$old_type ne $type} { lappend load_lines "  $name: signal type $old_type became $type" }
}
dict for {name fields} $old_nets {
    set total_before [expr {$total_before + [lindex $fields 1]}]
    if {![dict exists $new_nets $name]} { lappend load_lines "  net $name removed" }
}
puts $out ""
puts $out [format "Clock nets: %d before, %d after, wire %.1f um before, %.1f um after, %d nets with changed wire length" \
    [dict size $old_nets] [dict size $new_nets] $total_before $total_after [llength $changes]]
foreach change [lrange [lsort -real -decreasing -index 0 [lmap change $changes { linsert $change 0 [expr {abs([lindex $change 0])}] }]] 0 19] {
    lassign $change size delta name old_length length
    puts $out [format "  %-40s %10.2f um to %10.2f um (%+.2f)" $name $old_length $length $delta]
}
puts $out "Clock nets with a changed driver, loads or type: [llength $load_lines]"
foreach line $load_lines { puts $out $line }

# Arrivals, corner by corner
foreach before_file $befores after_file $afters {
    set before [read_snapshot $before_file]
    set after [read_snapshot $after_file]
    set corner [dict get $after corner]
    if {[dict get $before corner] ne $corner} { error "clock diff: $before_file and $after_file are of different corners" }
    set old_arrivals [dict get $before arrival]
    set new_arrivals [dict get $after arrival]
    set rows {}
    set registers [dict create]
    dict for {pin fields} $new_arrivals {
        if {![dict exists $old_arrivals $pin]} { continue }
        lassign $fields kind clock early late
        lassign [dict get $old_arrivals $pin] old_kind old_clock old_early old_late
        set row [list $pin $old_late $late [expr {$late - $old_late}]]
        lappend rows $row
        if {$kind eq "register"} { dict lappend registers $clock $row }
    }
    set deltas [lmap row $rows { lindex $row 3 }]
    puts $out ""
    puts $out [format "Late clock arrival, %s: %d pins in both, change %+.4f to %+.4f ns, mean %+.4f ns" $corner [llength $rows] \
        [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas] [expr {[tcl::mathop::+ {*}$deltas] / [llength $deltas]}]]
    dict for {clock members} $registers {
        set old_order [lsort -real -index 1 $members]
        set new_order [lsort -real -index 2 $members]
        puts $out [format "  %s, %d registers: spread %.4f ns before, %.4f ns after" $clock [llength $members] \
            [expr {[lindex $old_order end 1] - [lindex $old_order 0 1]}] [expr {[lindex $new_order end 2] - [lindex $new_order 0 2]}]]
        puts $out "  latest $clock registers after, with their arrival before and after:"
        foreach row [lrange [lreverse $new_order] 0 9] {
            puts $out [format "    %-60s %.4f %.4f %+.4f" {*}$row]
        }
    }
    set moved {}
    foreach row $rows {
        set size [expr {abs([lindex $row 3])}]
        if {$size >= 0.0001} { lappend moved [linsert $row end $size] }
    }
    set moved [lsort -real -decreasing -index 4 $moved]
    puts $out "  pins whose arrival changed by 0.0001 ns or more: [llength $moved], the largest:"
    foreach row [lrange $moved 0 9] {
        puts $out [format "    %-60s %.4f %.4f %+.4f" {*}[lrange $row 0 3]]
    }
}
close $out
puts [exec cat [setting REPORT]]
