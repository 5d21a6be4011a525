# Flow check case: clocks alone, so every port path is unconstrained
create_clock -name clk_core -period 8.70 [get_ports clk_core]
create_clock -name clk_bx -period 24.95 [get_ports clk_bx]
