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


# Store macros on the strip's north edge in R0, pins facing down, STORE_GAP
# apart about the middle. With the stores side by side (a gap of 90 um) the
# band under them carried their 752 pins' wires and every net between the
# logic west and east of them, and at the outline goal's height it
# overflowed at their pin rows (top-route-40 to top-route-59). 1,000 um apart,
# the merge, filer and extractor logic sits between them under no macro,
# each store's band carries its own pins only, and the strip routes at 538
# rows (top-route-66).
set store_width 685.49
set store_height 219.77
set store_gap [setting STORE_GAP]
set middle [expr {($core_llx + $core_urx) / 2}]
# The stores sit as high as the core allows with their pin edge just below
# a cell line, which leaves the band under them up to one cell more
set store_y [expr {floor(($core_ury - $store_height + $pin_edge) / $gcell) * $gcell - $pin_edge}]
# The stores' outer edges stand just inside a router cell line, so that the
# column of cells beside each store is whole. A store edge that covered most
# of a column left it a few tracks, which the wires along the store's side
# overflowed (top-route-51).
set west_store_x [expr {ceil(($middle - $store_gap / 2 - $store_width) / $gcell) * $gcell + 0.48}]
set east_store_x [snap [expr {floor(($middle + $store_gap / 2 + $store_width) / $gcell) * $gcell - 0.48 - $store_width}] 0.48]
set keepout [setting STORE_PIN_KEEPOUT]
foreach store $stores x [list $west_store_x $east_store_x] {
    place_macro -macro_name $store -location [list $x $store_y] -orientation R0 -exact
    [$block findInst $store] setPlacementStatus FIRM
}

# The rows keep a small halo for the channels' sake, so a band under each
# store's pin edge is kept free of cells for the pins' escape, reaching one
# keep-out depth beyond the store's corners, where the pins' wires turn up
# beside it (top-route-49). Beside both edges of each store a column one
# keep-out deep on either side is kept free, so that the wires between the
# band and the logic spread over more columns than the one beside the store
# (top-route-52), and no cells go on the row left above a store, where they
# were wired down across it (top-route-8).
foreach x [list $west_store_x $east_store_x] {
    odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$x - $keepout}]] [ord::microns_to_dbu [expr {$store_y - $keepout}]] \
        [ord::microns_to_dbu [expr {$x + $store_width + $keepout}]] [ord::microns_to_dbu $store_y]
    foreach {low high} [list [expr {$x - 2 * $keepout}] $x [expr {$x + $store_width}] [expr {$x + $store_width + 2 * $keepout}]] {
        odb::dbBlockage_create $block [ord::microns_to_dbu $low] [ord::microns_to_dbu $store_y] \
            [ord::microns_to_dbu $high] [ord::microns_to_dbu $core_ury]
    }
    odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $store_y] \
        [ord::microns_to_dbu [expr {$x + $store_width}]] [ord::microns_to_dbu $core_ury]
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
# The stores block Metal1 to Metal4 under the north edge, so the north pins
# stand beside them: the clocks in the gap between the stores,
# the first two partitions' chains and the controls west of them, the rest
# east of them.
# The core clock, the core reset and the test controls enter in the gap
# between the stores, so that their trees spread from the middle of the
# strip. With the core reset at the west end, its synchronizer sat there and
# the reset's recovery paths to the east end missed by 0.6 ns (top-route-57).
set middle_pins {clk_core rst_core_n scan_en test_mode}
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[string match hit_* $name] || [string match seed_* $name] || [string match road_* $name] || $name in $middle_pins || $name eq "clk_bx"} {
        continue
    }
    set chain -1
    regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain
    if {$chain >= 32} {
        lappend east_pins [list $chain $name]
    } else {
        lappend west_pins [list $chain $name]
    }
}

# The north pins are spread evenly in chain order over their sides, from
# the corners to 40 um short of the stores. Left to the pin placer, they
# packed against the west store's corner, whose vertical tracks then
# overflowed (top-route-34, top-route-49).
proc spread_pins {pins low high} {
    set die_top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
    set names [lmap pin [lsort -integer -index 0 [lsort -dictionary -index 1 $pins]] { lindex $pin 1 }]
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set x [expr {round(($low + ($index + 0.5) * $step) / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal4 -location [list $x [expr {$die_top - 0.36}]] -pin_size {0.2 0.72}
        incr index
    }
}
# A level that keeps an earlier release's pins, so that it drops into the
# chip in that release's place, takes them from PIN_FILE instead. They were
# placed by the rules above.
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
    source $::env(PIN_FILE)
} else {
    set corner_clearance 20
    spread_pins $west_pins [expr {$core_llx + $corner_clearance}] [expr {$west_store_x - 40}]
    spread_pins $east_pins [expr {$east_store_x + $store_width + 40}] [expr {$core_urx - $corner_clearance}]
    set_io_pin_constraint -pin_names [get_ports $middle_pins] -region top:[expr {$middle - 20}]-[expr {$middle + 20}]
    # clk_bx clocks only the partitions' hit side, whose pins are on their
    # south edges, so it enters at the south edge in the middle channel and
    # runs along the channel under the partitions
    set_io_pin_constraint -pin_names [get_ports clk_bx] -region bottom:[expr {$middle - 4}]-[expr {$middle + 4}]
    place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 5
}

# Port flops at their pins
# The seed port's flops and credit, and the road port's output register with
# its read side, are fenced beside their pins, so that the neighbour's and the
# serializer's budgets do not depend on the top's wires. Only the seed queue
# and the road buffer's entries are left to the placer, and the transport to
# the queue and from the buffer gets a whole cycle.
proc pin_span {pattern} {
    set low 1e9
    set high -1e9
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} { continue }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
            set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
        }
    }
    return [list $low $high]
}

proc port_fence {name patterns llx lly urx ury} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
        [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "$name: $members cells in ($llx $lly) ($urx $ury)"
    if {$members == 0} { error "$name: no cell matches $patterns" }
}

set fence_depth [setting PORT_FENCE_DEPTH]
lassign [pin_span seed_*] low high
port_fence seed_port_fence {u_seed_port.offer_* u_seed_port.ready_given* u_seed_port.seed_ready*
    u_seed_port.countdown* u_seed_port.config_open* u_seed_port.started*} \
    $core_llx [expr {$low - 20}] [expr {$core_llx + $fence_depth}] [expr {$high + 20}]
lassign [pin_span road_*] low high
port_fence road_port_fence {u_road_port.road_* u_road_port.read_index* u_road_port.fill*
    u_road_port.beat_held* u_road_port.beat_sent* u_road_port.u_gate_port.*} \
    [expr {$core_urx - $fence_depth}] [expr {$low - 20}] $core_urx [expr {$high + 20}]
