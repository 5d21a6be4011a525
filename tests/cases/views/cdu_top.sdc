# Constraints of the small top
create_clock -name clk_core -period 8.70 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_input_delay 1.00 -clock clk_core [get_ports data_in]
set_output_delay 1.00 -clock clk_core [get_ports data_out]
set_load 0.020 [all_outputs]

# On-chip variation, as the block's model was written with
set_timing_derate -early 0.95
set_timing_derate -late 1.05
