# Flat timing of the top with every partition instance, at one corner

proc setting {name} {
    if {![info exists ::env($name)]} { error "flat timing: $name is not given" }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} { error "flat timing: $path is missing" }
    return $path
}

set corner [setting FLAT_CORNER]
set instances [setting FLAT_INSTANCES]
set skew_limit [setting FLAT_SKEW_LIMIT]
set clock_name [setting FLAT_CLOCK]

# Views
foreach lef [setting FLAT_LEFS] { read_lef [need_file $lef] }
foreach lib [setting FLAT_LIBS] { read_liberty [need_file $lib] }

# Both levels' netlists, linked at the top
read_verilog [need_file [setting FLAT_PARTITION_NETLIST]]
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
link_design -hier [setting FLAT_TOP]
foreach instance $instances {
    if {[llength [get_cells "$instance/*"]] == 0} { error "flat timing: no cells under $instance" }
}

# Parasitics: the top's file, and the partition's once for each instance
set top_spef [setting FLAT_TOP_SPEF]
set partition_spef [setting FLAT_PARTITION_SPEF]
set parasitics {}
if {$top_spef ne "none"} {
    read_spef [need_file $top_spef]
    lappend parasitics top
}
if {$partition_spef ne "none"} {
    foreach instance $instances {
        read_spef -path $instance [need_file $partition_spef]
    }
    lappend parasitics partition
}
set parasitics [expr {[llength $parasitics] ? [join $parasitics " and "] : "none"}]

# Every driver inside both levels carries parasitics, boundary nets included
set report_dir [setting FLAT_REPORT_DIR]
file mkdir $report_dir
set stem $report_dir/$corner
if {$parasitics eq "top and partition"} {
    report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
    set handle [open $stem.annotation.rpt]
    set missing {}
    foreach line [split [read $handle] \n] {
        set driver [string trim $line]
        if {$driver eq "" || [string match "Found *" $driver]} { continue }
        if {[llength [get_ports -quiet $driver]]} { continue }
        set pin [get_pins -quiet $driver]
        if {[llength $pin] && [string match *tie* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }

        # An output that drives nothing, such as a store's unread port,
        # has no parasitics and no path
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= 1} { continue }
        }
        lappend missing $driver
    }
    close $handle
    if {[llength $missing]} {
        puts "flat timing $corner: FAIL ([llength $missing] drivers without parasitics, first [lindex $missing 0])"
        exit 1
    }
}

# Sign-off constraints of the top, with clocks through the built tree
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

# The partition's own crossing exceptions hold inside every instance. Its
# constraints keep them in one section at the end, after the marker line, and
# their queries start with a wildcard, so they match all instances at once.
set marker [setting FLAT_EXCEPTIONS_MARKER]
set handle [open [need_file [setting FLAT_PARTITION_SDC]]]
set partition_text [read $handle]
close $handle
set start [string first $marker $partition_text]
if {$start < 0} { error "flat timing: '$marker' is not in [setting FLAT_PARTITION_SDC]" }
set exceptions [string range $partition_text $start end]
eval $exceptions

# Slack over every endpoint of both levels
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stem.hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} { error "flat timing: no constrained path (setup $setup, hold $hold)" }

# Core-clock arrival at every flop and macro clock pin of both levels
set sinks [all_registers -clock $clock_name -clock_pins -edge_triggered]
set register_count [llength $sinks]
set macro_count 0
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
}
foreach master $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
            if {$clock_name in $clocks} {
                lappend sinks $pin
                incr macro_count
            }
        }
    }
}
if {$register_count == 0} { error "flat timing: no register is clocked by $clock_name" }

set earliest ""
set latest ""
set handle [open $stem.arrivals.tsv w]
puts $handle "pin\tlate_rise_ns\tearly_rise_ns"
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "flat timing: no clock arrival at [get_full_name $pin]"
    }
    puts $handle "[get_full_name $pin]\t$late\t$early"
    if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late [get_full_name $pin]] }
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late [get_full_name $pin]] }
}
close $handle
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts [format "flat timing %s: setup %.3f ns, hold %.3f ns, parasitics %s" $corner $setup $hold $parasitics]
puts [format "flat timing %s: %s skew %.3f ns over %d flops and %d macro pins, earliest %.3f ns at %s, latest %.3f ns at %s" \
    $corner $clock_name $skew $register_count $macro_count \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]

set misses {}
if {$setup < 0} { lappend misses [format "setup %.3f ns" $setup] }
if {$hold < 0} { lappend misses [format "hold %.3f ns" $hold] }
if {$skew > $skew_limit} { lappend misses [format "skew %.3f ns over %.2f" $skew $skew_limit] }
if {[llength $misses]} {
    puts "flat timing $corner: FAIL ([join $misses {, }])"
    exit 1
}
puts "flat timing $corner: PASS"
exit 0
