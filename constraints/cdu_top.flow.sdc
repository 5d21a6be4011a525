# Top, layout flow
set constraints_mode flow
source [file join [file dirname [info script]] cdu_top.sdc]

# Hit inputs against the partitions' own registers
# Sign-off counts the hit budget from the mean clk_bx arrival at the
# partitions' registers, which the top sees only as blocks. Once the tree is
# built, each partition's hits therefore count from its clk_bx pin plus the
# mean insertion behind that pin, less the top tree's skew bound between the
# pins. Counted from the top's pin instead, the flow repaired hold against
# clock delay that the budget already includes.
if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::env(PARTITION_INSERTION)]} {
    foreach file $::env(PARTITION_INSERTION) { source $file }
    set skew_bound $::env(PARTITION_SKEW_BOUND)
    foreach index {0 1 2 3} {
        set names [list "hit_valid\[$index\]"]
        for {set bit [expr {32 * $index}]} {$bit < 32 * $index + 32} {incr bit} { lappend names "hit_data\[$bit\]" }
        set reference [list -clock clk_bx -reference_pin [get_pins u_part$index/clk_bx]]
        set_input_delay {*}$reference -max [expr {10.00 + $partition_insertion(clk_bx,slow) + $skew_bound}] [get_ports $names]
        set_input_delay {*}$reference -min [expr {0.00 + $partition_insertion(clk_bx,fast) - $skew_bound}] [get_ports $names]
    }
}
