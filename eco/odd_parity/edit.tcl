# Odd parity on the hit port: netlist edit on release 1.0's routed partition

read_db $::env(INPUT)
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "edit: net [plain_name $net] has no driver"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# The stored parity flag of the eight hit FIFO entries
set entries {}
foreach inst [$block getInsts] {
    if {[string match {u_hit_cdc.gen_entry\[*\].stored\[28\]*} [plain_name $inst]]} {
        lappend entries $inst
    }
}
if {[llength $entries] != 8} { error "edit: found [llength $entries] parity entry flops, not 8" }
set entry_nets {}
foreach inst $entries {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { error "edit: [plain_name $inst] has no net on D" }
    if {[lsearch -exact $entry_nets $net] < 0} { lappend entry_nets $net }
}

# Release 1.0's structure: the tree's last gate, an XNOR2, drives two entries
# and a buffer, and the buffer drives the other six
set parity_net ""
foreach net $entry_nets {
    set driver [driver_of $net]
    if {[string match sg13g2_xnor2_* [[[$driver getInst] getMaster] getName]]} { set parity_net $net }
}
if {$parity_net eq ""} { error "edit: no entry net is driven by an XNOR2" }
set tree_gate [[driver_of $parity_net] getInst]
set buffers {}
set entry_loads 0
foreach iterm [loads_of $parity_net] {
    set inst [$iterm getInst]
    if {[lsearch -exact $entries $inst] >= 0} {
        incr entry_loads
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
    } else {
        error "edit: [plain_name $parity_net] also drives [plain_name $inst]"
    }
}
if {[llength $buffers] != 1} { error "edit: [plain_name $parity_net] drives [llength $buffers] buffers, not one" }
set buffer_net [[[lindex $buffers 0] findITerm X] getNet]
set buffered 0
foreach iterm [loads_of $buffer_net] {
    if {[lsearch -exact $entries [$iterm getInst]] < 0} { error "edit: the entry buffer drives [plain_name [$iterm getInst]]" }
    incr buffered
}
if {$entry_loads + $buffered != 8} { error "edit: the tree reaches $entry_loads entries directly and $buffered through the buffer" }
puts [format "edit: parity tree ends in %s (%s), net %s drives %d entries and buffer %s, which drives %d" \
    [plain_name $tree_gate] [[$tree_gate getMaster] getName] [plain_name $parity_net] $entry_loads \
    [plain_name [lindex $buffers 0]] $buffered]

# The nearest unused spare inverter of drive 2 or more
set tree_x [[$tree_gate getBBox] xMin]
set tree_y [[$tree_gate getBBox] yMin]
set spare ""
set spare_distance 1e18
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    if {![regexp {^sg13g2_inv_([0-9]+)$} [[$inst getMaster] getName] -> drive] || $drive < 2} { continue }
    set input [$inst findITerm A]
    if {![string match spare_*_low [[$input getNet] getName]] && ![string match spare_*_high [[$input getNet] getName]]} { continue }
    if {[[$inst findITerm Y] getNet] ne "NULL"} { continue }
    set distance [expr {abs([[$inst getBBox] xMin] - $tree_x) + abs([[$inst getBBox] yMin] - $tree_y)}]
    if {$distance < $spare_distance} {
        set spare $inst
        set spare_distance $distance
    }
}
if {$spare eq ""} { error "edit: no unused spare inverter" }
set tie_net [[$spare findITerm A] getNet]
puts [format "edit: spare %s (%s) at %.2f um from the tree gate, input on %s" [$spare getName] \
    [[$spare getMaster] getName] [ord::dbu_to_microns $spare_distance] [$tie_net getName]]

# The inverter between the tree gate and the entries
# The spare and its tie net refuse edits while dont_touch is set. The tie
# net is marked again once the inverter has left it.
set data_net [odb::dbNet_create $block eco_parity_odd]
$data_net setSigType SIGNAL
foreach iterm [loads_of $parity_net] {
    $iterm disconnect
    $iterm connect $data_net
}
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $parity_net
[$spare findITerm Y] connect $data_net
$tie_net setDoNotTouch 1

# Wires of the changed nets go, the router lays them again
set changed [list $parity_net $data_net $tie_net]
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set handle [open $::env(OUTPUT).nets w]
foreach net $changed { puts $handle [$net getName] }
close $handle

write_def $::env(OUTPUT).def
puts [exec python3 scripts/flow_def_vias.py $::env(OUTPUT).def]
puts "edit: changed nets [lmap net $changed { $net getName }]"
