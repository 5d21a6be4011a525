# Clocks, derates, test controls and port electricals of both levels

if {![info exists constraints_mode]} {
    set constraints_mode func
}

# Clocks
# The core clock's functional period is set here and nowhere else: the
# design descriptions, the bench's period, the reference model and every
# bound and budget below follow from it (scripts/clock_period.py writes and
# checks the design descriptions from this line).
set core_func_period 8.00
set bx_func_period 24.95
if {$constraints_mode eq "shift"} {
    set core_period 50.0
    set bx_period 50.0
} else {
    set core_period $core_func_period
    set bx_period $bx_func_period
}
# Crossings, asynchronous inputs and test controls are bounded to one
# functional core period in every mode.
set core_bound $core_func_period
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_bx -period $bx_period [get_ports clk_bx]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bx]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# The layout flow leaves scan_en and test_mode free, so that the shift paths
# are timed and get hold repair there as well.
if {$constraints_mode eq "func"} {
    # Functional mode: no shift, reset synchronizers in use
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$constraints_mode eq "shift"} {
    # Shift mode: chains shifting, reset ports drive the flops directly
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Abstract views are written with constraints_views set, because a driving
# cell of the slow library would be counted into every arc of every corner.
if {![info exists constraints_views] || !$constraints_views} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_bx}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]
