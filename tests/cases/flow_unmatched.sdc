# Flow check case: the partition's constraints and one that names a missing port
source constraints/cdu_partition.flow.sdc
set_input_delay 1.00 -clock clk_core [get_ports no_such_port]
