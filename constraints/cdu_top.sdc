# Top constraints, sourced by each mode's file

set constraints_folder [file dirname [info script]]
source [file join $constraints_folder cdu_clocks.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set bx [at_mean_arrival clk_bx]

# Hits on clk_bx (south), straight into the partitions
set hit_inputs [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$bx -max 10.00 $hit_inputs
set_input_delay {*}$bx -min 0.00 $hit_inputs

# Seeds on clk_core (west)
set_input_delay {*}$core -max 5.65 [get_ports {seed_valid seed_data[*]}]
set_input_delay {*}$core -min 0.00 [get_ports {seed_valid seed_data[*]}]
set_output_delay {*}$core -max 5.65 [get_ports seed_ready]
set_output_delay {*}$core -min 0.00 [get_ports seed_ready]

# Roads on clk_core (east)
set_input_delay {*}$core -max 4.35 [get_ports road_ready]
set_input_delay {*}$core -min 0.00 [get_ports road_ready]
set_output_delay {*}$core -max 4.35 [get_ports {road_valid road_first road_data[*]}]
set_output_delay {*}$core -min 0.00 [get_ports {road_valid road_first road_data[*]}]

# Scan ports (north)
# Chain 16p + c is chain c of partition p, whose chain 0 holds its clk_bx
# flops. Chains 64 to 71 are the top's own, all on clk_core.
if {$constraints_mode eq "shift"} {
    set scan_budget 20.00
} else {
    set scan_budget 2.00
}
for {set chain 0} {$chain < 72} {incr chain} {
    if {$chain < 64 && $chain % 16 == 0} {
        set clock $bx
    } else {
        set clock $core
    }
    set_input_delay {*}$clock -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0.00 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0.00 [get_ports "scan_out\[$chain\]"]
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
    # Every sign-off mode holds scan_en and test_mode by case analysis, so
    # their own hold and removal checks never occur. Left in, they asked the
    # flow for thousands of hold buffers against the top's tree latency.
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Resets
# Both resets are asserted asynchronously and released through synchronizers
# at each level, so only their delay to the flops and partition pins is
# bounded, within one core period.
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_bx_n}]
# Removal is left to the synchronizers, which release the flops on a clock edge.
set_false_path -hold -from [get_ports {rst_core_n rst_bx_n}]
