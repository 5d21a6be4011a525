# Core-clock arrival at every register of the routed levels, at one corner:
# the partition alone, the top alone on the partition's timing view, or the
# top read flat with each partition's own netlist and parasitics

set corner $::env(FLAT_CORNER)
set scope flat
if {[info exists ::env(FLAT_SCOPE)]} { set scope $::env(FLAT_SCOPE) }
read_liberty $::env(CELL_DIR)/sg13g2_stdcell_${corner}.lib
foreach lib $::env(FLAT_MACRO_LIBS) { read_liberty $lib }

switch $scope {
    partition {
        read_verilog $::env(PARTITION_NETLIST)
        link_design cdu_partition
        read_spef $::env(PARTITION_SPEF)
    }
    top {
        read_liberty $::env(PARTITION_LIB)
        read_verilog $::env(TOP_NETLIST)
        link_design cdu_top
        read_spef $::env(TOP_SPEF)
    }
    flat {
        read_verilog $::env(PARTITION_NETLIST)
        read_verilog $::env(TOP_NETLIST)
        link_design cdu_top
        read_spef $::env(TOP_SPEF)
        foreach instance {u_part0 u_part1 u_part2 u_part3} {
            read_spef -path $instance $::env(PARTITION_SPEF)
        }
    }
    default {
        error "flat skew: FLAT_SCOPE is '$scope', not partition, top or flat"
    }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Latency of each register's clock pin, midway between early and late as the
# sign-off command's port budgets read it, and the late arrival that the flat timing check
# holds to the skew limit
set found [::clock_arrival::sinks clk_core]
if {[dict size $found] != 1} { error "flat skew: clk_core reaches no register at one corner" }
set pins [dict get $found [lindex [dict keys $found] 0]]
set arrivals {}
dict for {pin latency} $pins {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} { error "flat skew: no late arrival at [get_full_name $pin]" }
    lappend arrivals [list [get_full_name $pin] $latency $late]
}

proc extremes {arrivals column} {
    set sorted [lsort -real -index $column $arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    format "spread %.3f ns, earliest %.3f ns at %s, latest %.3f ns at %s" \
        [expr {[lindex $high $column] - [lindex $low $column]}] [lindex $low $column] [lindex $low 0] [lindex $high $column] [lindex $high 0]
}

set groups [dict create]
set own [expr {$scope eq "partition" ? "partition" : "top"}]
foreach arrival $arrivals {
    set group [expr {[regexp {^(u_part[0-3])/} [lindex $arrival 0] -> part] ? $part : $own}]
    dict lappend groups $group $arrival
}

set handle [open $::env(REPORT) w]
puts $handle [format "%s %s: %d core registers" $scope $corner [llength $arrivals]]
puts $handle "  midway [extremes $arrivals 1]"
puts $handle "  late   [extremes $arrivals 2]"
if {[dict size $groups] > 1} {
    dict for {group members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        puts $handle [format "  %-7s %5d registers, mean %.3f ns, midway %s" $group [llength $members] $mean [extremes $members 1]]
    }
}
close $handle
puts [exec cat $::env(REPORT)]

# Every register's arrival, for comparing two builds
if {[info exists ::env(ARRIVALS)]} {
    set handle [open $::env(ARRIVALS) w]
    puts $handle "pin\tmidway_ns\tlate_ns"
    foreach arrival [lsort -index 0 $arrivals] {
        puts $handle [format "%s\t%.4f\t%.4f" {*}$arrival]
    }
    close $handle
}
