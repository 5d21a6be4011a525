# Core-clock arrival at every register of the routed hierarchy, read flat:
# the top's netlist with each partition's own netlist and parasitics

set corner $::env(FLAT_CORNER)
read_liberty $::env(CELL_DIR)/sg13g2_stdcell_${corner}.lib
foreach lib $::env(FLAT_MACRO_LIBS) { read_liberty $lib }
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cdu_top

read_spef $::env(TOP_SPEF)
foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $instance $::env(PARTITION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Latency of each register's clock pin, as the sign-off helper reads it
set found [::clock_arrival::sinks clk_core]
set pins [dict get $found [lindex [dict keys $found] 0]]
set low 1e9
set high -1e9
set low_pin ""
set high_pin ""
set groups [dict create]
dict for {pin latency} $pins {
    set name [get_full_name $pin]
    if {$latency < $low} { set low $latency; set low_pin $name }
    if {$latency > $high} { set high $latency; set high_pin $name }
    set group [expr {[regexp {^(u_part[0-3])/} $name -> part] ? $part : "top"}]
    dict lappend groups $group $latency
}
set handle [open $::env(REPORT) w]
puts $handle [format "corner %s: %d core registers, latency %.3f to %.3f ns, spread %.3f ns" \
    $corner [dict size $pins] $low $high [expr {$high - $low}]]
puts $handle "earliest $low_pin"
puts $handle "latest $high_pin"
dict for {group values} $groups {
    set sorted [lsort -real $values]
    puts $handle [format "%-8s %5d registers, latency %.3f to %.3f ns, mean %.3f ns" $group [llength $values] \
        [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
close $handle
puts [exec cat $::env(REPORT)]
