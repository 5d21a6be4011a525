# Partition: four history banks in the southern half around the arrival channel

set bank_master [setting HIST_MACRO]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 && [llength $banks] != 0} {
    error "expected four history banks, found [llength $banks]"
}

# Lower row in MX and upper row in R0, so both rows face the channel.
# Columns sit on the west and east core edges, leaving a gap up the middle
# through which the hit path reaches the channel.
set bank_cell [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank_cell getWidth]]
set bank_height [ord::dbu_to_microns [$bank_cell getHeight]]
set channel [setting BANK_CHANNEL]
set west_x [snap $core_llx 0.48]
set east_x [snap [expr {$core_urx - $bank_width}] 0.48]
if {$east_x + $bank_width > $core_urx} { set east_x [expr {$east_x - 0.48}] }
set lower_y $core_lly
set upper_y [expr {$core_lly + [snap [expr {$bank_height + $channel}] 3.78]}]

set places [list \
    [list $west_x $lower_y MX] [list $east_x $lower_y MX] \
    [list $west_x $upper_y R0] [list $east_x $upper_y R0]]
foreach bank $banks place $places {
    lassign $place x y orientation
    place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
    [$block findInst $bank] setPlacementStatus FIRM
}

# Hit pins on the south edge under the middle gap, all others on the north edge
set gap_begin [expr {$west_x + $bank_width + 20}]
set gap_end [expr {$east_x - 20}]
set south_pins [get_ports {hit_valid hit_data[*] clk_bx}]
set north_pins {}
foreach port [get_ports *] {
    if {[lsearch -exact $south_pins $port] < 0} { lappend north_pins $port }
}
# clk_bx enters at the middle of the hit pins, beside the CDC write side and
# the hit port flops that it clocks, so that their tree is short and the top's
# hit inputs need few hold buffers against it
set gap_middle [expr {($gap_begin + $gap_end) / 2}]
set_io_pin_constraint -pin_names [get_ports clk_bx] -region bottom:[expr {$gap_middle - 4}]-[expr {$gap_middle + 4}]
set_io_pin_constraint -pin_names [get_ports {hit_valid hit_data[*]}] -region bottom:${gap_begin}-${gap_end}
set_io_pin_constraint -pin_names $north_pins -region top:*
# Pins at least 8 um apart spread the hit pins over the gap, so that the
# top's port and hold buffers in the channel below need no long sideways runs
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance [setting PIN_MIN_DISTANCE]
