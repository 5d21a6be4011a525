# Scan chains stitched by location, each in one clock domain

set block [ord::get_db_block]
set first_chain [setting SCAN_FIRST_CHAIN]
set chain_count [setting SCAN_CHAINS]
set max_length [setting SCAN_MAX_LENGTH]
set bx_chain [setting SCAN_BX_CHAIN -1]
set band [ord::microns_to_dbu [setting SCAN_BAND 20]]

# Clock port that drives a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
            sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
            sg13g2_*lgcp_* { set net [[$inst findITerm CLK] getNet] }
            default { return "" }
        }
    }
    return ""
}

proc driver_inst {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Flops by clock domain
set domains [dict create]
set root_of [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk_core clk_bx}} {
        error "scan: flop [$inst getName] has no clock from a clock port (found '$root')"
    }
    dict lappend domains $root $inst
    dict set root_of $inst $root
}

# A flop whose data comes from another domain, a port or a tie cell is the
# first stage of a synchronizer, and no chain may end on it.
proc chain_end_allowed {inst root_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 0 }
    if {[dict exists $root_of $driver] && [dict get $root_of $driver] ne [dict get $root_of $inst]} { return 0 }
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL" && [llength [$q_net getBTerms]] > 0} { return 0 }
    return 1
}

# Serpentine order over bands of the core
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? 999999999 - $x : $x}]
        lappend keyed [list [expr {wide($row) * 1000000000 + $along}] $inst]
    }
    return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Chains of the level and the flops of each
set chains [dict create]
set core_chains {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    if {$chain != $bx_chain} { lappend core_chains $chain }
}
if {[dict exists $domains clk_bx]} {
    if {$bx_chain < 0} { error "scan: clk_bx flops found but no chain is given for them" }
    dict set chains $bx_chain [snake_order [dict get $domains clk_bx] $band]
}
if {[dict exists $domains clk_core]} {
    set ordered [snake_order [dict get $domains clk_core] $band]
    set total [llength $ordered]
    set count [llength $core_chains]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {int(round(double($total) * ($index + 1) / $count))}]
        dict set chains [lindex $core_chains $index] [lrange $ordered $start [expr {$end - 1}]]
        set start $end
    }
}

# Stitch: scan_in to SCD, Q to the next SCD, the last Q to scan_out
set report_lines {}
set failed 0
dict for {chain flops} $chains {
    set length [llength $flops]
    if {$length == 0} { continue }
    if {$length > $max_length} {
        lappend report_lines "chain $chain: $length flops, over the limit of $max_length"
        set failed 1
    }

    # Move the last flop that may end the chain to its end
    set last [expr {$length - 1}]
    while {$last >= 0 && ![chain_end_allowed [lindex $flops $last] $root_of]} { incr last -1 }
    if {$last < 0} { error "scan: chain $chain has no flop that may end it" }
    set ending [lindex $flops $last]
    set flops [concat [lreplace $flops $last $last] [list $ending]]

    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan: ports of chain $chain are missing" }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $previous
    }
    foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $previous
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
            $q connect $previous
        }
    }

    # The RTL ties scan_out low; its tie cell goes once the port is moved
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties { odb::dbInst_destroy $tie }
                odb::dbNet_destroy $old_net
            }
        }
    }
    $out_term connect $previous
    set root [dict get $root_of [lindex $flops 0]]
    lappend report_lines [format "chain %-3d %-8s %4d flops  first %s  last %s" $chain $root $length \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

file mkdir $::env(BUILD_DIR)/reports
set handle [open $::env(BUILD_DIR)/reports/scan_chains.rpt w]
puts $handle [join $report_lines \n]
close $handle
puts [join $report_lines \n]
if {$failed} { error "scan: a chain is over its length limit" }
