# Core-clock network of a stage database, its shape and its power at the workload

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock power: $name is not given" }
    return $::env($name)
}

foreach lib [setting CLOCK_POWER_LIBS] { read_liberty $lib }
read_db [setting CLOCK_POWER_DB]
read_sdc [setting FLOW_SDC]
source [setting PLATFORM_DIR]/setRC.tcl
set_propagated_clock [all_clocks]
# Wires from the placement unless extracted ones are given, so that trees
# built on one placement compare, but the sum is no sign-off figure
if {[info exists ::env(CLOCK_POWER_SPEF)] && $::env(CLOCK_POWER_SPEF) ne ""} {
    read_spef $::env(CLOCK_POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# Gate output rates of the workload
# The timer puts the clock's own rate on every clock pin, so each cell behind
# a gate is scaled by the rate at that gate's output in a sign-off run. Gate
# names come from the RTL and hold in every layout, buffer names do not.
set clock [setting CLOCK_POWER_CLOCK]
set rates [dict create]
set handle [open [setting CLOCK_POWER_ACTIVITY]]
while {[gets $handle line] >= 0} {
    if {[regexp {activity\((.*)\)" \{(\S+) (\S+)\}} $line -> pin density duty]} {
        set pin [string map {\\ {}} $pin]
        if {$pin eq $clock} { set clock_density $density }
        if {[string match *.GCLK $pin]} { dict set rates [string range $pin 0 end-5] $density }
    }
}
close $handle
if {![info exists clock_density] || $clock_density <= 0} { error "clock power: no activity of $clock" }

# Trace from the port
# Each queue entry is a net, its depth in cells from the port, the share of
# clock edges that reach it and the first gate above it.
set block [ord::get_db_block]
set port [$block findBTerm $clock]
if {$port eq "NULL"} { error "clock power: no port $clock" }
set table [open [setting CLOCK_POWER_TABLE] w]
puts $table "cell\tmaster\tkind\tlevel\tgate\tfanout\tx_um\ty_um\trate\tpower_w"
set queue [list [list [$port getNet] 0 1.0 ""]]
set totals [dict create free 0.0 gated 0.0 gates 0.0]
set counts [dict create free 0 gated 0 gates 0 single 0]
set single_power 0.0
set levels [dict create]
set deepest 0
while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level rate gate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set kind buffer
        } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set kind gate
        } else {
            continue
        }
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
        }
        if {$output eq ""} { continue }
        set fanout 0
        foreach load [$output getITerms] { if {[$load isInputSignal]} { incr fanout } }

        set name [$inst getName]
        lassign [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] internal switching leakage
        set out_rate $rate
        if {$kind eq "gate"} {
            set key [string map {\\ {}} $name]
            if {![dict exists $rates $key]} { error "clock power: no output rate of gate $key" }
            set out_rate [expr {[dict get $rates $key] / $clock_density}]
            # The clock pin runs at the rate above the gate, the output side at its own
            set power [expr {$rate * $internal + $out_rate * $switching + $leakage}]
            dict set totals gates [expr {[dict get $totals gates] + $power}]
            dict incr counts gates
        } else {
            set power [expr {$rate * ($internal + $switching) + $leakage}]
            set class [expr {$gate eq "" ? "free" : "gated"}]
            dict set totals $class [expr {[dict get $totals $class] + $power}]
            dict incr counts $class
            if {$class eq "free"} {
                dict incr levels [expr {$level + 1}]
                if {$fanout == 1} {
                    dict incr counts single
                    set single_power [expr {$single_power + $power}]
                }
            }
        }
        if {$level + 1 > $deepest} { set deepest [expr {$level + 1}] }
        lassign [$inst getLocation] x y
        puts $table [join [list $name $master $kind [expr {$level + 1}] $gate $fanout \
            [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] \
            [format %.4f $rate] [format %.4e $power]] \t]
        lappend queue [list $output [expr {$level + 1}] $out_rate [expr {$kind eq "gate" && $gate eq "" ? $name : $gate}]]
    }
}
close $table

# Summary
set per_level {}
foreach level [lsort -integer [dict keys $levels]] { lappend per_level "$level:[dict get $levels $level]" }
puts [format "clock power %s: free tree %d buffers %.3f mW (%d of fanout 1, %.3f mW), behind gates %d buffers %.3f mW, %d gates %.3f mW, sum %.3f mW, deepest cell at level %d" \
    $clock [dict get $counts free] [expr {1e3 * [dict get $totals free]}] [dict get $counts single] [expr {1e3 * $single_power}] \
    [dict get $counts gated] [expr {1e3 * [dict get $totals gated]}] [dict get $counts gates] [expr {1e3 * [dict get $totals gates]}] \
    [expr {1e3 * ([dict get $totals free] + [dict get $totals gated] + [dict get $totals gates])}] $deepest]
puts "clock power $clock: free-tree buffers by level $per_level"
