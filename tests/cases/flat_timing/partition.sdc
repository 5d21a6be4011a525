# Constraints of the small partition
create_clock -name clk_core -period 8.70 [get_ports clk_core]

# Hit FIFO crossings
# The small partition has no crossing, so this section is empty.
