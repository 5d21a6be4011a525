# Hit FIFO entries without reset: routing of the changed nets alone

# The router moves neighbouring wires and clock trunks when it mends a
# region, and neither dont_touch nor FIXED wiring stops it. In this scratch
# session every other net is made special, with its wires as special shapes,
# so the router sees them as fixed metal. Only the changed nets' wiring is
# taken from here, by scripts/def_splice.py.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_DIR)/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(INPUT)
set block [ord::get_db_block]

set handle [open $::env(CHANGED_NETS)]
set changed [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle

# Held nets
set held 0
set held_shapes 0
set held_wires {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        lappend held_wires $swire
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] { $iterm setSpecial }
    incr held
}
puts "route: $held nets held as $held_shapes special shapes, [llength $changed] nets to route"

# The changed nets, on the partition's signal layers below the supply mesh
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1

# Only the changed nets' wiring leaves this session. The held shapes go
# first, since DEF writes a special wire as a path, which the router's
# patches that are odd in both directions can't be.
foreach swire $held_wires { odb::dbSWire_destroy $swire }
write_def $::env(OUTPUT).def
