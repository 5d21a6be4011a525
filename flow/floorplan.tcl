# Floorplan: die, rows, tracks, macros, pins and the scan flop swap

source flow/views.tcl
read_design

# Die and rows
set die_width [setting DIE_WIDTH]
set die_height [setting DIE_HEIGHT]
set margin [setting CORE_MARGIN]
set bottom_margin [setting CORE_MARGIN_BOTTOM $margin]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $bottom_margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# Tracks on the cells' grid: 0.48 um across, 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Core box, as the level's own floorplan script uses it
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

source flow/floorplan_$::env(LEVEL).tcl

# Rows are cut around the macros and their halo
cut_rows -halo_width_x [setting MACRO_HALO_X] -halo_width_y [setting MACRO_HALO_Y]

source flow/scan_swap.tcl

report_design_area
save_stage
