# Keep-out bands along the wide supply straps
# The kit's spacing table asks 5 um between a strap of 5 um or more and a
# wire running beside it for over 50 um on TopMetal2, which the router's LEF
# does not carry. Routing blockages along the straps hold signal wires off
# while routing and are taken out before the database is written.

proc strap_keepouts {action} {
    set block [ord::get_db_block]
    set setting [setting STRAP_KEEPOUT none]
    if {$setting eq "none"} { return }
    lassign $setting layer_name min_width band
    set layer [[ord::get_db_tech] findLayer $layer_name]

    if {$action eq "remove"} {
        set removed 0
        foreach obstruction [$block getObstructions] {
            if {[[$obstruction getBBox] getTechLayer] eq $layer} {
                odb::dbObstruction_destroy $obstruction
                incr removed
            }
        }
        puts "strap keep-outs removed: $removed"
        return
    }

    set min_width [ord::microns_to_dbu $min_width]
    set band [ord::microns_to_dbu $band]
    set created 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
                set width [$box getDX]
                set height [$box getDY]
                if {min($width, $height) < $min_width} { continue }
                if {$width > $height} {
                    odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $band}] \
                        [$box xMax] [expr {[$box yMax] + $band}]
                } else {
                    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $band}] [$box yMin] \
                        [expr {[$box xMax] + $band}] [$box yMax]
                }
                incr created
            }
        }
    }
    puts "strap keep-outs on $layer_name: $created"
}

# Keep-outs over the store macros
# A store leaves Metal2 and Metal4 partly open between its own shapes, so the
# global router counts tracks there that the detailed router cannot use, and
# clock nets, which stop at Metal5, then ran wrong-way on Metal5 over a store
# and shorted. Blockages over each store on those layers, from just above its
# pin edge, make the global router see what is really free.
proc macro_keepouts {action} {
    set block [ord::get_db_block]
    set setting [setting MACRO_KEEPOUT none]
    if {$setting eq "none"} { return }
    lassign $setting master_name pin_clearance
    set layer_names [lrange $setting 2 end]
    set layers {}
    foreach name $layer_names { lappend layers [[ord::get_db_tech] findLayer $name] }

    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} { continue }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [expr {[$box yMin] + [ord::microns_to_dbu $pin_clearance]}] [$box xMax] [$box yMax]]
    }

    if {$action eq "remove"} {
        set removed 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[lsearch -exact $layers [$box getTechLayer]] < 0} { continue }
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
                odb::dbObstruction_destroy $obstruction
                incr removed
            }
        }
        puts "macro keep-outs removed: $removed"
        return
    }

    set created 0
    foreach box $boxes {
        foreach layer $layers {
            odb::dbObstruction_create $block $layer {*}$box
            incr created
        }
    }
    puts "macro keep-outs on $layer_names: $created"
}
