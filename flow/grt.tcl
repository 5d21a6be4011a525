# Global route, repairs on its parasitics, antennas, and the judgement before detailed routing

set ::clock_tree_built 1
source flow/views.tcl
read_design
set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports
set report $::env(BUILD_DIR)/reports/grt

# Layers and capacity
# Metal2 carries most pin access on IHP, so it gives up most capacity.
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
foreach {layer adjustment} [setting ROUTE_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes at the partitions' pins
# A partition's abstract carries no antenna values, so each of its inputs,
# and each top gate that it drives, gets a diode beside the pin.
set diode_master [[ord::get_db] findMaster [setting DIODE_CELL]]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} { lappend targets $load }
            }
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            if {!$found} { lassign [[$target getInst] getLocation] x y }
            set diode [odb::dbInst_create $block $diode_master "pin_diode_$diodes"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "pin diodes: $diodes"
if {$diodes > 0} {
    global_connect
    detailed_placement
}

source flow/keepout.tcl
strap_keepouts create
macro_keepouts create

# Global route and antennas
# An edge left over capacity is written to the congestion report, and any
# entry there stops the stage before detailed routing.
file delete $report.congestion.rpt $report.congestion_repair.rpt $report.congestion_final.rpt
global_route -congestion_report_file $report.congestion.rpt -congestion_iterations 100 -verbose
if {[file exists $report.congestion.rpt] && [file size $report.congestion.rpt] > 0} {
    error "global route ends with overflow, see $report.congestion.rpt"
}

# Repair on the global routes
# Setup and slew are repaired once more on the routes' parasitics, which read
# longer than the estimates behind the tree. Hold is left to the ECO stage on
# extracted wires: repaired here, it put hundreds of buffers more into the
# channel under the partitions and overflowed it (top-route-27, top-route-28).
estimate_parasitics -global_routing
set_max_fanout 8 [current_design]

# Store macros' read clocks ahead of their data registers (top only)
if {[info exists ::env(MACRO_CLOCK_ADVANCE)]} {
    source flow/macro_clock.tcl
    advance_macro_clocks $report.macro_clock.rpt clk_core [setting CLOCK_BALANCE_CORNER]
}

# Port flops clocked at the mean arrival (top only)
if {[info exists ::env(PORT_CLOCK_FLOPS)]} {
    source flow/port_clock.tcl
    balance_port_clocks $report.port_clock.rpt clk_core [setting CLOCK_BALANCE_CORNER]
}
corner_summary $report.before_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN 0]
# Spare slack for power, where the level gives a margin
if {[setting POWER_RECOVERY_MARGIN 0] > 0} {
    source flow/keep_paths.tcl
    keep_paths 1
    repair_timing -recover_power 100 -setup_margin [setting POWER_RECOVERY_MARGIN]
    keep_paths 0
}
detailed_placement
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $report.congestion_repair.rpt

repair_antennas [setting DIODE_CELL] -ratio_margin [setting ANTENNA_MARGIN]
set antenna_count [check_antennas -report_file $report.antenna.rpt]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $report.congestion_final.rpt
foreach name {congestion_repair congestion_final} {
    if {[file exists $report.$name.rpt] && [file size $report.$name.rpt] > 0} {
        error "global route ends with overflow after the repairs, see $report.$name.rpt"
    }
}

# Judgement at global route
# Setup reads worse here than after extraction, so the stage stops only on a
# miss beyond GRT_SLACK_LIMIT; overflow stops global_route itself.
estimate_parasitics -global_routing
corner_summary $report.summary.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report.hold.rpt
report_design_area >> $report.summary.rpt
set handle [open $report.summary.rpt a]
puts $handle "antenna violations after repair: $antenna_count"
close $handle
puts [exec cat $report.summary.rpt]

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -[setting GRT_SLACK_LIMIT]} {
    error "setup misses by [format %.3f $worst] ns at global route, beyond the limit of [setting GRT_SLACK_LIMIT] ns"
}

save_stage
