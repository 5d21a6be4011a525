# Top: four partitions along the south edge, the strip above them with the store macros

set partition_master [setting PARTITION_MASTER]
set store_master [setting STORE_MACRO]
set partitions {}
set stores {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} { lappend partitions [$inst getName] }
    if {$master eq $store_master} { lappend stores [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
set stores [lsort -dictionary $stores]
if {[llength $partitions] != 4 || [llength $stores] != 2} {
    error "expected four partitions and two store macros, found [llength $partitions] and [llength $stores]"
}

# Partitions in one row, west to east, one channel apart and from the die edges
set master [[ord::get_db] findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set channel [setting PARTITION_CHANNEL]
set row_y [expr {$core_lly + [snap [expr {$channel - $core_lly}] 3.78]}]
set hit_regions {}
foreach partition $partitions index {0 1 2 3} {
    set x [snap [expr {$channel + $index * ($partition_width + $channel)}] 0.48]
    place_macro -macro_name $partition -location [list $x $row_y] -orientation R0 -exact
    [$block findInst $partition] setPlacementStatus FIRM

    # The partition's hit pins, seen from the top's south edge
    set low 1e9
    set high -1e9
    foreach mterm [$master getMTerms] {
        if {![string match hit_* [$mterm getName]]} { continue }
        set box [$mterm getBBox]
        set low [expr {min($low, [ord::dbu_to_microns [$box xMin]])}]
        set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
    }
    lappend hit_regions [expr {$x + $low - 10}] [expr {$x + $high + 10}]
}
set strip_y [expr {$row_y + $partition_height + $channel}]

# Store macros side by side at the middle of the strip's north edge, in R0,
# so that their pins face the merge, filer and extractor logic below them
set store_width 685.49
set store_height 219.77
set store_gap [setting STORE_GAP]
set middle [expr {($core_llx + $core_urx) / 2}]
set store_y [expr {$core_lly + [snap [expr {$core_ury - $store_height - $core_lly}] 3.78]}]
if {$store_y + $store_height > $core_ury} { set store_y [expr {$store_y - 3.78}] }
set west_store_x [snap [expr {$middle - $store_gap / 2 - $store_width}] 0.48]
set east_store_x [snap [expr {$middle + $store_gap / 2}] 0.48]
foreach store $stores x [list $west_store_x $east_store_x] {
    place_macro -macro_name $store -location [list $x $store_y] -orientation R0 -exact
    [$block findInst $store] setPlacementStatus FIRM
}

# Pins: hits above each partition, seeds west and roads east at the strip,
# clocks, resets, test and scan on the north edge
foreach index {0 1 2 3} {
    lassign [lrange $hit_regions [expr {2 * $index}] [expr {2 * $index + 1}]] low high
    set low_bit [expr {32 * $index}]
    set high_bit [expr {32 * $index + 31}]
    set names [list "hit_valid\[$index\]"]
    for {set bit $low_bit} {$bit <= $high_bit} {incr bit} { lappend names "hit_data\[$bit\]" }
    set_io_pin_constraint -pin_names [get_ports $names] -region bottom:${low}-${high}
}
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set_io_pin_constraint -pin_names [get_ports {seed_*}] -region left:${strip_y}-${die_top}
set_io_pin_constraint -pin_names [get_ports {road_*}] -region right:${strip_y}-${die_top}
set north_pins {}
foreach port [get_ports *] {
    if {![string match hit_* [get_name $port]] && ![string match seed_* [get_name $port]] && ![string match road_* [get_name $port]]} {
        lappend north_pins $port
    }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2
