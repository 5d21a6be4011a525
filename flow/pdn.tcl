# Power grid: Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 straps as supply pins

source flow/views.tcl
read_design

# Supply nets, with the macros' array and periphery supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps
set top_layer [setting PDN_TOP_LAYER]
set top_pitch [setting TOP_STRAP_PITCH]
set pin_layers [setting PDN_PIN_LAYERS]
set upper_layer [setting PDN_UPPER_LAYER none]
# The rails grid always makes pins: the second pass joins only to pin shapes
define_pdn_grid -name rails -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
set top_sets [setting TOP_STRAP_SETS none]
add_pdn_stripe -grid rails -layer $top_layer -width [setting TOP_STRAP_WIDTH] -pitch $top_pitch \
    -spacing [setting TOP_STRAP_SPACING 0] -offset [setting TOP_STRAP_OFFSET] \
    {*}[expr {$top_sets eq "none" ? {} : [list -number_of_straps $top_sets]}]
# The stacks from the rails to the straps are kept to a few cuts across:
# at the straps' full width they closed the Metal2 and Metal4 tracks under
# every strap, where single global routing edges stayed over capacity.
add_pdn_connect -grid rails -layers [list Metal1 $top_layer] -max_columns [setting RAIL_VIA_COLUMNS]

# Straps in the channels at the die's edges (top only), each a net and its
# centre in um. The first and last rows of the channels along the blocks'
# south and north edges lie too near the blocks for the strip's straps, so
# they reach the grid only where a strap runs up a channel beside a block.
# The grid builder checks the offset as a strap's left edge and would refuse
# the east strap, which lies inside the core, unless it may leave the core.
set edge_straps [setting EDGE_STRAPS none]
if {$edge_straps ne "none"} {
    set core [[ord::get_db_block] getCoreArea]
    set core_llx [ord::dbu_to_microns [$core xMin]]
    set core_width [ord::dbu_to_microns [$core dx]]
    foreach {net center} $edge_straps {
        add_pdn_stripe -grid rails -layer $top_layer -nets $net -width [setting EDGE_STRAP_WIDTH] \
            -offset [expr {$center - $core_llx}] -pitch $core_width -number_of_straps 1 -allow_out_of_core
    }
}

pdngen

# Metal5 straps and the macros
# Metal5 runs alongside the rails, which the grid builder takes for an
# unconnected channel, so the straps are built in a second pass over the
# grid that now exists. They lie between rails, off the rail pitch.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
define_pdn_grid -name straps -voltage_domains CORE -pins [lsearch -all -inline -exact $pin_layers $upper_layer]
add_pdn_stripe -grid straps -layer Metal5 -width [setting METAL5_WIDTH] -pitch [setting METAL5_PITCH] \
    -offset [setting METAL5_OFFSET]
add_pdn_connect -grid straps -layers [list Metal5 $top_layer]

# The top's TopMetal2 straps cross the die and meet every partition's TopMetal1 pins
if {$upper_layer ne "none"} {
    add_pdn_stripe -grid straps -layer $upper_layer -width [setting UPPER_STRAP_WIDTH] \
        -pitch [setting UPPER_STRAP_PITCH] -offset [setting UPPER_STRAP_OFFSET]
    add_pdn_connect -grid straps -layers [list $top_layer $upper_layer]
    define_pdn_grid -macro -name partitions -cells [setting PARTITION_MASTER] -voltage_domains CORE -halo {1 1 1 1}
    add_pdn_connect -grid partitions -layers [list $top_layer $upper_layer]
}
if {[llength [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]] > 0} {
    define_pdn_grid -macro -name macros -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {1 1 1 1}
    add_pdn_connect -grid macros -layers {Metal4 Metal5}
}
pdngen

file mkdir $::env(BUILD_DIR)/reports
foreach net {VDD VSS} {
    file delete $::env(BUILD_DIR)/reports/pdn_$net.rpt
    check_power_grid -net $net -floorplanning -error_file $::env(BUILD_DIR)/reports/pdn_$net.rpt
    if {[file exists $::env(BUILD_DIR)/reports/pdn_$net.rpt]} {
        error "supply net $net has unconnected shapes, see reports/pdn_$net.rpt"
    }
}
save_stage
