# Hit FIFO entries without reset: netlist and placement edit on release 2.0's
# routed partition

read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "edit: net [plain_name $net] has no driver"
}

proc write_list {path items} {
    set handle [open $path w]
    foreach item $items { puts $handle $item }
    close $handle
}

# Entries and their reset nets
set entries {}
foreach inst [$block getInsts] {
    if {[string match {u_hit_cdc.gen_entry\[*\].stored\[*\]*} [plain_name $inst]]} { lappend entries $inst }
}
if {[llength $entries] != 232} { error "edit: found [llength $entries] entry flops, not 8 x 29" }

# Every entry's reset comes from one net through buffers only: the test-mode
# mux after the BX reset synchronizer
proc reset_root {net} {
    set depth 0
    while {1} {
        set driver [driver_of $net]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
        if {[incr depth] > 64} { error "edit: reset tree deeper than 64 buffers" }
    }
}

# Start positions of every placed cell, to prove that none moves
set start_places {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { continue }
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Entries leave the reset tree
set touched {}
set roots {}
foreach inst $entries {
    set iterm [$inst findITerm RESET_B]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "edit: [plain_name $inst] has no reset net" }
    dict set roots [[reset_root $net] getName] 1
    $iterm disconnect
    dict set touched [$net getName] 1
}

if {[dict size $roots] != 1} { error "edit: the entries' resets come from [dict size $roots] nets: [dict keys $roots]" }
set root_net [$block findNet [lindex [dict keys $roots] 0]]
set root_driver [driver_of $root_net]
if {![string match sg13g2_mux2_* [[$root_driver getMaster] getName]]} {
    error "edit: the entries' reset tree starts at [plain_name $root_driver] ([[$root_driver getMaster] getName]), not at a mux"
}
puts "edit: the entries' resets come from [plain_name $root_net], driven by [plain_name $root_driver]"

# Buffers left without a load go, and so do their nets. Their input nets
# lose a pin and are routed again with the others.
set removed {}
set again 1
while {$again} {
    set again 0
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        if {[llength [loads_of $net]] > 0} { continue }
        if {$net eq $root_net} { error "edit: the BX reset itself lost every load" }
        set buffer [driver_of $net]
        set master [[$buffer getMaster] getName]
        if {![string match sg13g2_buf_* $master]} { error "edit: [plain_name $buffer] ($master) is not a buffer" }
        if {[$buffer isDoNotTouch]} { error "edit: [plain_name $buffer] is dont_touch" }
        set input [[$buffer findITerm A] getNet]
        lappend removed [list [plain_name $buffer] $master]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        dict unset touched $name
        dict set touched [$input getName] 1
        set again 1
    }
}
puts "edit: [llength $removed] reset buffers without a load removed"

# Groups of at most 8 entries that lie together, found by halving the set
# along its longer side with a multiple of 8 on one side
proc pin_point {inst} {
    set box [[$inst findITerm RESET_B] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_groups {insts} {
    set count [llength $insts]
    if {$count <= 8} { return [list $insts] }
    set xs [lmap inst $insts {lindex [pin_point $inst] 0}]
    set ys [lmap inst $insts {lindex [pin_point $inst] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap inst $insts {list [lindex [pin_point $inst] $axis] [$inst getName] $inst}]
    set sorted [lmap item [lsort -index 0 -integer [lsort -index 1 $keyed]] {lindex $item 2}]
    set first [expr {8 * int(ceil(ceil($count / 8.0) / 2.0))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]]] [split_groups [lrange $sorted $first end]]]
}
set groups [split_groups $entries]

# Wires near the entries on Metal1, Metal2 and Via1, in 5 um bins. A tie
# cell's output pin needs a free landing for a via, since every other net's
# wiring stays where it is.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set area_x0 1e12
set area_y0 1e12
set area_x1 -1e12
set area_y1 -1e12
foreach inst $entries {
    set box [$inst getBBox]
    set area_x0 [expr {min($area_x0, [$box xMin] - 60 * $dbu)}]
    set area_y0 [expr {min($area_y0, [$box yMin] - 60 * $dbu)}]
    set area_x1 [expr {max($area_x1, [$box xMax] + 60 * $dbu)}]
    set area_y1 [expr {max($area_y1, [$box yMax] + 60 * $dbu)}]
}
set blocking {}
proc add_blocking {layer x0 y0 x1 y1} {
    global blocking bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend blocking "$layer,$bx,$by" [list $x0 $y0 $x1 $y1]
        }
    }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set bbox [$wire getBBox]
    if {$bbox eq "NULL" || [$bbox xMax] < $area_x0 || [$bbox xMin] > $area_x1 || [$bbox yMax] < $area_y0 || [$bbox yMin] > $area_y1} { continue }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer in {Metal1 Metal2}} {
                add_blocking $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}
proc blocked {layer x0 y0 x1 y1} {
    global blocking bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $blocking "$layer,$bx,$by"]} { continue }
            foreach rect [dict get $blocking "$layer,$bx,$by"] {
                lassign $rect rx0 ry0 rx1 ry1
                if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} { return 1 }
            }
        }
    }
    return 0
}

# Free sites: rows with the spans of every cell but fill
remove_fillers
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set site_width [[$row getSite] getWidth]
    dict set rows $ry [list $rx $site_width [$row getSiteCount] [$row getOrient] {}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc occupy {y x0 x1} {
    global rows
    set row [dict get $rows $y]
    lset row 4 [concat [lindex $row 4] [list [list $x0 $x1]]]
    dict set rows $y $row
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $rows $y]} { occupy $y [$box xMin] [$box xMax] }
    }
}
proc span_free {y x0 x1} {
    global rows
    if {![dict exists $rows $y]} { return 0 }
    lassign [dict get $rows $y] rx site_width count orient spans
    if {$x0 < $rx || $x1 > $rx + $site_width * $count} { return 0 }
    foreach span $spans {
        lassign $span s0 s1
        if {$s0 < $x1 && $s1 > $x0} { return 0 }
    }
    return 1
}

# Tie-high cells at the free site nearest each group's centre whose output
# pin can be reached
set tie_master [$db findMaster sg13g2_tiehi]
set tie_width [$tie_master getWidth]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set margin [expr {int(0.3 * $dbu)}]
set ties {}
set index 0
foreach group $groups {
    set cx 0
    set cy 0
    foreach inst $group {
        lassign [pin_point $inst] px py
        incr cx $px
        incr cy $py
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set tie [odb::dbInst_create $block $tie_master eco_entry_tie_$index]
    set candidates {}
    dict for {y row} $rows {
        if {abs($y - $cy) > 40 * $dbu} { continue }
        lassign $row rx site_width count orient
        set first [expr {max(0, ($cx - 40 * $dbu - $rx) / $site_width)}]
        set last [expr {min($count - $tie_width / $site_width, ($cx + 40 * $dbu - $rx) / $site_width)}]
        for {set site $first} {$site <= $last} {incr site} {
            set x [expr {$rx + $site * $site_width}]
            lappend candidates [list [expr {abs($x + $tie_width / 2 - $cx) + abs($y + $row_height / 2 - $cy)}] $x $y $orient]
        }
    }
    set placed 0
    foreach candidate [lsort -index 0 -integer $candidates] {
        lassign $candidate distance x y orient
        if {![span_free $y $x [expr {$x + $tie_width}]]} { continue }
        $tie setOrient $orient
        $tie setLocation $x $y
        set pin [[$tie findITerm L_HI] getBBox]
        if {[blocked Metal1 [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] \
                [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}]]} { continue }
        if {[blocked Metal2 [expr {[$pin xMin] - 2 * $margin}] [expr {[$pin yMin] - $margin}] \
                [expr {[$pin xMax] + 2 * $margin}] [expr {[$pin yMax] + $margin}]]} { continue }
        occupy $y $x [expr {$x + $tie_width}]
        set placed 1
        break
    }
    if {!$placed} { error "edit: no free site with a reachable pin within 40 um of group $index" }
    $tie setPlacementStatus PLACED
    [$tie findITerm VDD] connect $vdd
    [$tie findITerm VSS] connect $vss
    set net [odb::dbNet_create $block eco_entry_high_$index]
    $net setSigType SIGNAL
    [$tie findITerm L_HI] connect $net
    foreach inst $group { [$inst findITerm RESET_B] connect $net }
    dict set touched [$net getName] 1
    lappend ties [list $tie $group]
    incr index
}
puts "edit: [llength $ties] tie-high cells for [llength $entries] entries"
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# No cell of the start may move, turn or change size
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} { continue }
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_places $name]} {
        puts "edit: [plain_name $inst] moved or changed"
        incr moved
    }
}
if {$moved > 0} { error "edit: $moved cells of release 2.0 moved or changed" }

# Distance from each tie to its farthest entry
set report {}
set farthest 0
foreach item $ties {
    lassign $item tie group
    set box [[$tie findITerm L_HI] getBBox]
    set tx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ty [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance 0
    foreach inst $group {
        lassign [pin_point $inst] px py
        set distance [expr {max($distance, abs($px - $tx) + abs($py - $ty))}]
    }
    set farthest [expr {max($farthest, $distance)}]
    lassign [$tie getLocation] lx ly
    lappend report [format "%s %.2f %.2f %d %.2f" [$tie getName] [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly] \
        [llength $group] [ord::dbu_to_microns $distance]]
}
puts [format "edit: farthest entry %.2f um from its tie cell (Manhattan)" [ord::dbu_to_microns $farthest]]

# Wires of the nets whose pins changed go, the router lays them again
set changed [lsort [dict keys $touched]]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

write_list $::env(OUTPUT).nets $changed
write_list $::env(OUTPUT).removed [lmap item [lsort -index 0 $removed] {join $item " "}]
write_list $::env(OUTPUT).ties [concat [list "# cell x_um y_um entries farthest_um"] $report]
write_def $::env(OUTPUT).def
puts [exec python3 scripts/flow_def_vias.py $::env(OUTPUT).def]
puts "edit: [llength $changed] nets to route: [llength $ties] tie nets and [expr {[llength $changed] - [llength $ties]}] reset nets that lost a load"
