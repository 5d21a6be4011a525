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
# The global router's cells are ROUTE_GCELL square from the origin. A pin
# edge that lies just inside a row of them leaves that row almost no capacity
# for the pins it holds, so each partition's north edge is set a little above
# a cell line, and its south edge and each store's a little below one. The
# partition's height is chosen so that both of its edges can be.
set gcell [setting ROUTE_GCELL]
set pin_edge [setting PIN_EDGE_OFFSET]
set row_y [expr {floor(($channel + $partition_height) / $gcell) * $gcell + $pin_edge - $partition_height}]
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
set store_y [expr {floor(($core_ury - $store_height) / $gcell) * $gcell - $pin_edge}]
set west_store_x [snap [expr {$middle - $store_gap / 2 - $store_width}] 0.48]
set east_store_x [snap [expr {$middle + $store_gap / 2}] 0.48]
set keepout [setting STORE_PIN_KEEPOUT]
foreach store $stores x [list $west_store_x $east_store_x] {
    place_macro -macro_name $store -location [list $x $store_y] -orientation R0 -exact
    [$block findInst $store] setPlacementStatus FIRM

    # The rows keep a small halo for the channels' sake, so the band under
    # the store's pin edge is kept free of cells here for the pins' escape.
    odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$store_y - $keepout}]] \
        [ord::microns_to_dbu [expr {$x + $store_width}]] [ord::microns_to_dbu $store_y]
}

# The gap between the stores and the row left above them are kept empty.
# Cells there, clock gates and tree buffers among them, were wired down
# across the stores and through the gap's mouth (top-route-8, top-route-12),
# which now carries only the clocks from their pins.
odb::dbBlockage_create $block [ord::microns_to_dbu $west_store_x] [ord::microns_to_dbu $store_y] \
    [ord::microns_to_dbu [expr {$east_store_x + $store_width}]] [ord::microns_to_dbu $core_ury]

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
# The stores block Metal1 to Metal4 under the north edge's middle, so the
# north pins stand beside them: the clocks in the gap between the stores,
# the first two partitions' chains and the controls west of them, the rest
# east of them.
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[string match hit_* $name] || [string match seed_* $name] || [string match road_* $name] || $name in {clk_core clk_bx}} {
        continue
    }
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain >= 32} {
        lappend east_pins $port
    } else {
        lappend west_pins $port
    }
}
# The north pins end 40 um short of the stores and stand 5 um apart, since
# packed against a store's corner they overflowed the vertical tracks
# beside it (top-route-34)
set west_store_end [expr {$west_store_x - 40}]
set east_store_end [expr {$east_store_x + $store_width + 40}]
set_io_pin_constraint -pin_names [get_ports {clk_core clk_bx}] -region top:[expr {$middle - 5}]-[expr {$middle + 5}]
set_io_pin_constraint -pin_names $west_pins -region top:${core_llx}-${west_store_end}
set_io_pin_constraint -pin_names $east_pins -region top:${east_store_end}-${core_urx}
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 5
