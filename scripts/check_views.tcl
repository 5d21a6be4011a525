# Top timing at one corner, either on the block's hand-off views or flat
# through every block instance, written as slacks for check_views.py

proc setting {name} {
    if {![info exists ::env($name)]} { error "check views: $name is not given" }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} { error "check views: $path is missing" }
    return $path
}

set analysis [setting VIEWS_ANALYSIS]
set corner [setting VIEWS_CORNER]
set instances [setting VIEWS_BLOCK_INSTANCES]

# Views
foreach lef [setting VIEWS_LEFS] { read_lef [need_file $lef] }
foreach lib [setting VIEWS_LIBS] { read_liberty [need_file $lib] }

# The top's layout with the block as its abstract, or both levels' netlists
# linked at the top, each with its parasitics
if {$analysis eq "abstract"} {
    read_def [need_file [setting VIEWS_TOP_LAYOUT]]
    read_spef [need_file [setting VIEWS_TOP_SPEF]]
} elseif {$analysis eq "flat"} {
    read_verilog [need_file [setting VIEWS_BLOCK_NETLIST]]
    read_verilog [need_file [setting VIEWS_TOP_NETLIST]]
    link_design -hier [setting VIEWS_TOP]
    read_spef [need_file [setting VIEWS_TOP_SPEF]]
    foreach instance $instances {
        read_spef -path $instance [need_file [setting VIEWS_BLOCK_SPEF]]
    }
} else {
    error "check views: analysis $analysis is neither abstract nor flat"
}
foreach instance $instances {
    if {[llength [get_cells -quiet $instance]] != 1} { error "check views: no instance $instance" }
}

# Constraints, clocks through the built tree
# Port delays are read against the ideal clock, not against the register
# nearest the mean clock arrival as at sign-off, because that register is
# picked among the registers in view, and the abstract hides the block's.
set ::clock_tree_built 0
read_sdc [need_file [setting VIEWS_SDC]]
set_propagated_clock [all_clocks]

# The block's own crossing exceptions, kept after the marker line of its
# constraints, hold inside every instance once it is flat
if {$analysis eq "flat"} {
    set marker [setting VIEWS_EXCEPTIONS_MARKER]
    set handle [open [need_file [setting VIEWS_BLOCK_SDC]]]
    set block_text [read $handle]
    close $handle
    set start [string first $marker $block_text]
    if {$start < 0} { error "check views: '$marker' is not in [setting VIEWS_BLOCK_SDC]" }
    eval [string range $block_text $start end]
}

set report [open [setting VIEWS_REPORT] w]
puts $report "# $analysis $corner"

# Every driver carries parasitics, but for ports (the supplies among them
# in a netlist with supply connections), ties and outputs that drive
# nothing, such as a store's unread port
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver] || [llength [get_ports -quiet $driver]]} { continue }
    set pin [get_pins -quiet $driver]
    if {[llength $pin]} {
        if {[string match *tie* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] <= 1} { continue }
    }
    puts $report "unannotated\t$driver"
}

# Endpoints: the top's own registers and outputs, and the block's pins,
# which end paths on its abstract and pass them when it is flat
set block_cells [get_cells $instances]
set block_pins [get_pins -of_objects $block_cells -filter "direction == input || direction == output"]
set block_inputs [get_pins -of_objects $block_cells -filter "direction == input"]
set top_endpoints [all_outputs]
foreach pin [all_registers -data_pins] {
    set inside 0
    foreach instance $instances {
        if {[string match $instance/* [get_full_name $pin]]} { set inside 1 }
    }
    if {!$inside} { lappend top_endpoints $pin }
}
set through_block [expr {$analysis eq "abstract" ? "-to" : "-through"}]

proc worst_path {kind clock args} {
    set paths [find_timing_paths -path_delay $kind -path_group $clock {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return {none -} }
    set path [lindex $paths 0]
    return [list [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# Worst slack of each clock, on paths into the top's endpoints and into the block
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    foreach {kind check} {max setup min hold} {
        puts $report [join [list worst $clock $check top {*}[worst_path $kind $clock -to $top_endpoints]] \t]
        puts $report [join [list worst $clock $check block {*}[worst_path $kind $clock $through_block $block_inputs]] \t]
    }
}

# Slack of each block pin by clock, so that bounds such as the resets'
# maximum delay, which the model cannot hold, stay apart
foreach pin $block_pins {
    set targets [expr {[get_property $pin direction] eq "input" ? $through_block : "-through"}]
    foreach clock $clocks {
        set setup [lindex [worst_path max $clock $targets $pin] 0]
        set hold [lindex [worst_path min $clock $targets $pin] 0]
        if {$setup ne "none" || $hold ne "none"} {
            puts $report [join [list pin $clock [get_full_name $pin] $setup $hold] \t]
        }
    }
}

# Slack at every top endpoint, over all its paths
foreach pin $top_endpoints {
    puts $report [join [list pin all [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
close $report
puts "check views: $analysis $corner written to [setting VIEWS_REPORT]"
