# Partition views for the top: the abstract LEF, or the Liberty of one corner

# The views leave out the driving cell of the slow library, which would
# otherwise be counted into every arc of every corner.
set constraints_views 1
set ::clock_tree_built 1
source flow/views.tcl

if {$view_corner eq "lef"} {
    # Every layer that the partition uses is blocked over its whole outline,
    # so that the top routes across it on TopMetal2 alone and never through
    # gaps between grown shapes
    read_db $::env(INPUT)
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$::env(LEVEL).lef
} else {
    read_design
    set role [lindex [split $view_corner _] 0]
    # The corner's own wires, scaled from the nominal extraction as in the ECO
    set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $role]
    set spef $::env(BUILD_DIR)/$::env(LEVEL)_$role.spef
    puts [exec python3 scripts/flow_spef_corner.py $::env(SPEF) $scale $spef]
    read_spef $spef
    file delete $spef
    # The mean latency from the core clock pin to the registers behind it,
    # which the top's tree stage balances the pin by (flow/clock_balance.tcl)
    set found [::clock_arrival::sinks clk_core]
    if {[dict size $found] != 1} { error "abstract: clk_core reaches no register" }
    set pins [dict get $found [lindex [dict keys $found] 0]]
    set handle [open $::env(BUILD_DIR)/$::env(LEVEL)_$role.clock w]
    puts $handle [format "clk_core %.4f %d" [::clock_arrival::mean $pins] [dict size $pins]]
    close $handle
    write_timing_model -library_name $::env(LEVEL)_$role -cell_name $::env(LEVEL) \
        $::env(BUILD_DIR)/$::env(LEVEL)_$role.lib
}
