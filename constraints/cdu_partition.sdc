# Partition constraints, sourced by each mode's file

set constraints_folder [file dirname [info script]]
source [file join $constraints_folder cdu_clocks.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set bx [at_mean_arrival clk_bx]

# Hit port on clk_bx (south)
set hit_inputs [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$bx -max 11.00 $hit_inputs
set_input_delay {*}$bx -min 0.00 $hit_inputs

# Cluster stream and register bus on clk_core (north)
set top_inputs [get_ports {clu_ready cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set top_outputs [get_ports {clu_valid clu_data[*] clu_bx[*] clu_last cfg_rdata[*] cfg_ack}]
set_input_delay {*}$core -max 2.60 $top_inputs
set_input_delay {*}$core -min 0.00 $top_inputs
set_output_delay {*}$core -max 2.60 $top_outputs
set_output_delay {*}$core -min 0.00 $top_outputs

# Scan ports
# Chain 0 holds the clk_bx flops and the other chains the clk_core flops.
# The top's scan budgets pass straight through its buffers to these pins.
if {$constraints_mode eq "shift"} {
    set scan_budget 21.00
} else {
    set scan_budget 3.00
}
set bx_scan_inputs [get_ports {scan_in[0]}]
set bx_scan_outputs [get_ports {scan_out[0]}]
set_input_delay {*}$bx -max $scan_budget $bx_scan_inputs
set_input_delay {*}$bx -min 0.00 $bx_scan_inputs
set_output_delay {*}$bx -max $scan_budget $bx_scan_outputs
set_output_delay {*}$bx -min 0.00 $bx_scan_outputs
for {set chain 1} {$chain < 16} {incr chain} {
    set_input_delay {*}$core -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core -min 0.00 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0.00 [get_ports "scan_out\[$chain\]"]
}

# Test controls in the layout flow
# The flow leaves scan_en and test_mode free and checks that every endpoint
# is constrained, which a bound from an unclocked port does not satisfy.
# There the test controls and resets get a zero input delay on a clock, and
# the maximum delays below still decide their paths.
if {$constraints_mode eq "flow"} {
    set_input_delay 0.00 -clock clk_core [get_ports {scan_en test_mode rst_core_n}]
    set_input_delay 0.00 -clock clk_bx [get_ports rst_bx_n]
    # Left free in the flow, scan_en and test_mode reach flops of both
    # clocks, so they are bounded like the resets instead of being timed
    # against either clock.
    set_max_delay $core_bound -ignore_clock_latency -from [get_ports {scan_en test_mode}]
}

# Resets
# Both resets are asserted asynchronously and released through synchronizers,
# so only their delay to the flops is bounded, within one core period.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_bx_n}]
# Removal is left to the synchronizers, which release the flops on a clock edge.
set_false_path -hold -from [get_ports {rst_core_n rst_bx_n}]

# Hit FIFO crossings
set sync_inputs [get_pins -hierarchical {*u_hit_cdc.u_sync_*.stage[0]*/D}]
set fifo_entries [get_cells -hierarchical {*u_hit_cdc.gen_entry*.stored*}]
set bx_reset_copy [get_pins -hierarchical {*u_hit_cdc.u_reset_sync_bx_core.*/RESET_B}]

# Gray pointers and the clear handshake enter two-flop synchronizers. The
# bound of one core period keeps the pointer bits within one sample of each
# other.
set_max_delay $core_bound -ignore_clock_latency -to $sync_inputs
# Hold is moot where the capturing flop is a synchronizer's first stage.
set_false_path -hold -to $sync_inputs

# FIFO words are read on clk_core only once the synchronized write pointer
# shows them written, so they are stable when sampled and only bounded.
set_max_delay $core_bound -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_core]
# Hold is moot for the same reason.
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]

# The BX domain's released reset clears the core side's copy asynchronously.
# The copy and a core flop that samples it release in two core edges, and the
# sample must take the assertion cleanly at the second core edge after the
# fall, before the cleared write pointer can leave its synchronizer. The copy's route gets the core period less 2.0 ns, and
# the copy to the sample 2.0 ns. That path is timed from the copy's clock,
# whose clock-to-output delay is longer than its clear-to-output delay, and
# covers the test-mode bypass, the sample's setup and the uncertainty.
set copy_bound [expr {$core_bound - 2.0}]
set bx_reset_sample [get_pins -hierarchical {*u_hit_cdc.u_sample_bx_reset.stage[0]*/D}]
set_max_delay $copy_bound -ignore_clock_latency -from [get_clocks clk_bx] -to $bx_reset_copy
set_max_delay 2.0 -from [get_cells -hierarchical {*u_hit_cdc.u_reset_sync_bx_core.held*}] -to $bx_reset_sample
# Removal is left to the synchronizer, as for the reset ports.
set_false_path -hold -from [get_clocks clk_bx] -to $bx_reset_copy
