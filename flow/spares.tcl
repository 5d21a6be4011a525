# Spare cells for metal-only ECOs: clusters of tied-off gates on a regular grid

set block [ord::get_db_block]
set db [ord::get_db]
set pitch [setting SPARE_PITCH]
set clearance [ord::microns_to_dbu [setting SPARE_CLEARANCE 0]]

# Cluster contents, from the restricted library
# Buffers and inverters of drive 1 are refused, so that any spare may also
# mend a clock net. The clusters hold no flops: a dont_touch flop with its
# clock pin tied stops the clock tree builder, and one put on the tree and
# into a chain would be balanced, stitched and tested like the design's own.
set excluded {}
set handle [open $::env(CELL_DIR)/excluded_cells.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] > 0} { lappend excluded [lindex $line 0] }
}
close $handle
set gates {}
foreach {name count} [setting SPARE_CLUSTER] {
    set master [$db findMaster $name]
    if {$master eq "NULL" || $name in $excluded} {
        error "spares: $name is not in the restricted library"
    }
    if {[regexp {^sg13g2_(buf|inv)_1$} $name]} {
        error "spares: $name has drive 1, which a clock net may not use"
    }
    for {set index 0} {$index < $count} {incr index} { lappend gates $master }
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
if {$tie_low eq "NULL" || $tie_high eq "NULL"} { error "spares: the library has no sg13g2_tielo or sg13g2_tiehi" }
set members [concat $gates [list $tie_low $tie_high]]

# Inputs go to the tie-low cell until it has the kit's fanout limit of 8,
# then to the tie-high cell, a gate's inputs always to one tie.
set tie_of {}
set low_loads 0
set high_loads 0
foreach master $gates {
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    if {$low_loads + $inputs <= 8} {
        lappend tie_of low
        incr low_loads $inputs
    } else {
        lappend tie_of high
        incr high_loads $inputs
    }
}
if {$high_loads > 8} { error "spares: a cluster has more inputs than its two tie cells may drive" }

set cluster_width 0
foreach master $members { incr cluster_width [$master getWidth] }

# Room for clusters: row spans clear of blocks, fixed cells, blockages and fenced regions
# Blocks keep SPARE_CLEARANCE around them, which at the top keeps the
# clusters out of the channels between and around the partitions, where the
# rows hold the port and hold buffers.
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} { continue }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $clearance : 0}]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
        lassign $obstacle left low right high
        if {$high <= $bottom || $low >= $top} { continue }
        set cut {}
        foreach span $free {
            lassign $span begin end
            if {$right <= $begin || $left >= $end} {
                lappend cut $span
                continue
            }
            if {$left > $begin} { lappend cut [list $begin $left] }
            if {$right < $end} { lappend cut [list $right $end] }
        }
        set free $cut
    }
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    foreach span $free {
        lassign $span begin end
        set begin [expr {$origin + int(ceil(double($begin - $origin) / $site)) * $site}]
        if {$end - $begin >= $cluster_width} {
            lappend spans [list $bottom $begin $end $site [$row getOrient]]
        }
    }
}
if {[llength $spans] == 0} { error "spares: no row has room for a cluster" }

# Grid points, centred on the area that has room
set llx 1e18
set lly 1e18
set urx -1e18
set ury -1e18
foreach span $spans {
    lassign $span bottom begin end
    set llx [expr {min($llx, $begin)}]
    set urx [expr {max($urx, $end)}]
    set lly [expr {min($lly, $bottom)}]
    set ury [expr {max($ury, $bottom)}]
}
set step [ord::microns_to_dbu $pitch]
set columns [expr {max(1, round(double($urx - $llx) / $step))}]
set lines [expr {max(1, round(double($ury - $lly) / $step))}]
set first_x [expr {($llx + $urx - ($columns - 1) * $step) / 2}]
set first_y [expr {($lly + $ury - ($lines - 1) * $step) / 2}]

# Each cluster takes the free place nearest its grid point, within a quarter
# pitch. A point inside a macro or a keep-out gets no cluster.
set reach [expr {$step / 4}]
set places {}
set missed 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $step}]
        set y [expr {$first_y + $line * $step}]
        set best ""
        set best_distance 1e18
        foreach span $spans {
            lassign $span bottom begin end site orient
            set dy [expr {abs($bottom - $y)}]
            if {$dy > $reach} { continue }
            set left [expr {$x - $cluster_width / 2}]
            set left [expr {$begin + int(round(double($left - $begin) / $site)) * $site}]
            set left [expr {max($begin, min($left, $begin + (($end - $cluster_width - $begin) / $site) * $site))}]
            set dx [expr {abs($left + $cluster_width / 2 - $x)}]
            if {$dx > $reach} { continue }
            if {$dx + $dy < $best_distance} {
                set best [list $left $bottom $orient]
                set best_distance [expr {$dx + $dy}]
            }
        }
        if {$best eq ""} {
            incr missed
        } else {
            lappend places $best
        }
    }
}
if {[llength $places] == 0} { error "spares: no grid point has room for a cluster" }

# Clusters: gates and their two ties abutted in one row, fixed and dont_touch
file mkdir $::env(BUILD_DIR)/reports
set handle [open $::env(BUILD_DIR)/reports/spares.csv w]
puts $handle "level,name,master,x_um,y_um,cluster"
set cluster 0
set spare_area 0.0
foreach place $places {
    lassign $place x y orient
    set nets {}
    foreach level {low high} {
        dict set nets $level [odb::dbNet_create $block spare_${cluster}_$level]
    }
    set index 0
    foreach master $members {
        set name spare_${cluster}_$index
        if {$master eq $tie_low} { set name spare_${cluster}_tielo }
        if {$master eq $tie_high} { set name spare_${cluster}_tiehi }
        if {[$block findInst $name] ne "NULL"} { error "spares: an instance $name exists already" }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} { continue }
            if {$master eq $tie_low && [$mterm getIoType] eq "OUTPUT"} { $iterm connect [dict get $nets low] }
            if {$master eq $tie_high && [$mterm getIoType] eq "OUTPUT"} { $iterm connect [dict get $nets high] }
            if {$index < [llength $gates] && [$mterm getIoType] eq "INPUT"} {
                $iterm connect [dict get $nets [lindex $tie_of $index]]
            }
        }
        $inst setDoNotTouch 1
        puts $handle [format "%s,%s,%s,%.3f,%.3f,%d" $::env(LEVEL) $name [$master getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $cluster]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set x [expr {$x + [$master getWidth]}]
        incr index
    }
    # A dont_touch net refuses new pins, so the ties' nets are marked once connected
    dict for {level net} $nets { $net setDoNotTouch 1 }
    incr cluster
}
close $handle

# Share of the design's own standard-cell area as placed so far
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} { continue }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "spares: %d clusters of %d cells at a %.1f um pitch, %d grid points without room, %.1f um2 of %.1f um2 standard cells (%.2f%%)" \
    $cluster [llength $members] $pitch $missed $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]
