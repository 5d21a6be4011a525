# Arrivals at a hardened block's input pins in its parent, for its hand-off Liberty

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff context: $name is not given" }
    return $::env($name)
}

# Late and early arrival of a rising and a falling edge, then the same of
# the slew, or none where no clock reaches the pin
proc times {pin properties} {
    set values {}
    foreach property $properties {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} { return {} }
        lappend values [format %.6f $value]
    }
    return $values
}
proc or_none {values} { return [expr {$values eq {} ? {none none none none} : $values}] }
set arrivals {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall}
set slews {slew_max_rise slew_min_rise slew_max_fall slew_min_fall}

# The one pin that a block port drives inside the block and the output of
# its cell, the output left empty where the cell has several, or none for
# an unread input
proc first_cell {net_name} {
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
    if {[llength $loads] == 0} { return {} }
    if {[llength $loads] != 1} { error "handoff context: $net_name drives [llength $loads] pins, not one" }
    set output [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]
    if {[llength $output] != 1} { set output {} }
    return [list $loads $output]
}

set analysis [setting CONTEXT_ANALYSIS]
set instances [setting CONTEXT_INSTANCES]
set out [open [setting CONTEXT_OUT] w]

if {$analysis eq "own"} {
    # The block with its own parasitics, each input driven with the slew
    # that the parent gives it, the clocks ideal as in its model
    set constraints_views 1
    set ::clock_tree_built 1
    source flow/views.tcl
    read_design
    read_spef $::env(SPEF)
    set handle [open [setting CONTEXT_PINS]]
    set rows [split [string trim [read $handle]] \n]
    close $handle
    foreach row $rows {
        lassign [split $row \t] instance name - - - - - - rise_late rise_early fall_late fall_early
        set pins [first_cell $name]
        if {$pins eq {}} { continue }
        lassign $pins input output
        set port [get_ports $name]

        # The model counts the wire behind the pin at its delay for a step
        # at the pin, the cell behind it at the pin's slew
        set_input_transition 0 $port
        set at_port [times $port $arrivals]
        set at_step [times $input $arrivals]
        if {$at_port eq {} || $at_step eq {}} { error "handoff context: no arrival at $name in the block alone" }
        set wire [lmap a $at_step p $at_port { format %.6f [expr {$a - $p}] }]
        set_input_transition -rise -max $rise_late $port
        set_input_transition -rise -min $rise_early $port
        set_input_transition -fall -max $fall_late $port
        set_input_transition -fall -min $fall_early $port
        set at_input [times $input $arrivals]
        if {$at_input eq {}} { error "handoff context: no arrival at $name in the block alone" }
        set at_output [expr {$output eq {} ? {} : [times $output $arrivals]}]
        set cell [get_cells -of_objects $input]
        puts $out [join [list $instance $name [get_full_name $input] [get_property $cell ref_name] \
            {*}[or_none $at_output] {*}$at_input {*}$wire] \t]
    }
    close $out
    exit
}

foreach lef [setting CONTEXT_LEFS] { read_lef $lef }
foreach lib [setting CONTEXT_LIBS] { read_liberty $lib }
if {$analysis eq "parent"} {
    read_def [setting CONTEXT_PARENT_DEF]
} elseif {$analysis eq "flat"} {
    read_verilog [setting CONTEXT_BLOCK_NETLIST]
    read_verilog [setting CONTEXT_PARENT_NETLIST]
    link_design -hier [setting CONTEXT_PARENT]
} else {
    error "handoff context: analysis $analysis is not parent, flat or own"
}
read_spef [setting CONTEXT_PARENT_SPEF]
if {$analysis eq "flat"} {
    foreach instance $instances { read_spef -path $instance [setting CONTEXT_BLOCK_SPEF] }
}

# The parent on the block's model or flat, with its own constraints and
# its clocks through the built tree
set ::clock_tree_built 0
read_sdc [setting CONTEXT_SDC]
set_propagated_clock [all_clocks]

foreach instance $instances {
    set cell [get_cells $instance]
    if {[llength $cell] != 1} { error "handoff context: no instance $instance" }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set name [get_property $pin name]
        if {$analysis eq "parent"} {
            set values [times $pin [concat $arrivals $slews]]
            if {$values ne {}} { puts $out [join [list $instance $name $name {} {*}$values] \t] }
        } else {
            set pins [first_cell $instance/$name]
            if {$pins eq {}} { continue }
            lassign $pins input output
            set at_input [times $input $arrivals]
            if {$at_input ne {}} {
                set at_output [expr {$output eq {} ? {} : [times $output $arrivals]}]
                set load_cell [get_cells -of_objects $input]
                puts $out [join [list $instance $name [get_full_name $input] [get_property $load_cell ref_name] \
                    {*}[or_none $at_output] {*}$at_input] \t]
            }
        }
    }
}
close $out
