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
