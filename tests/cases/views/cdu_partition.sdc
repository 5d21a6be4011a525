# Constraints of the small block
create_clock -name clk_core -period 8.70 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_input_delay 2.60 -clock clk_core [get_ports d*]
set_output_delay 2.60 -clock clk_core [get_ports q]
set_load 0.020 [all_outputs]

# Hit FIFO crossings
# The small block has no crossing, so this section is empty.
