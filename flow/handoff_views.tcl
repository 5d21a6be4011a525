# Hand-off views of a level: the abstract LEF, or the Liberty of one corner

# The views leave out the driving cells of the constraints, which name the
# slow library and would otherwise be counted into every arc of every corner.
set constraints_views 1
set ::clock_tree_built 1
source flow/views.tcl

if {$view_corner eq "lef"} {
    # Every layer in use is blocked over the whole outline, so that a level
    # above routes across the block only on layers the block leaves free
    read_db $::env(INPUT)
    write_abstract_lef -bloat_occupied_layers $::env(VIEW)
} else {
    # A block inside a parent gets its first model here, which flow/handoff.mk
    # then moves to the arrivals that the parent gives at the block's inputs
    read_design
    read_spef $::env(SPEF)
    write_timing_model -library_name $::env(LEVEL)_$view_corner -cell_name $::env(LEVEL) $::env(VIEW)
}
