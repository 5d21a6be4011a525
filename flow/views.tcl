# Timing views and constraints for every stage after synthesis

proc read_corner_views {corner} {
    read_liberty $::env(CELL_DIR)/sg13g2_stdcell_${corner}.lib
    set key [string toupper [lindex [split $corner _] 0]]
    foreach lib $::env(MACRO_LIBS_$key) { read_liberty $lib }
}

# Setup is judged at the slow corner alone until the clock tree is built.
# From the tree on, VIEW_CORNERS loads the slow and fast corners together, so
# that repairs see hold at both.
set view_corner slow_1p08V_125C
if {[info exists ::env(VIEW_CORNER)]} { set view_corner $::env(VIEW_CORNER) }
set view_corners {}
if {[info exists ::env(VIEW_CORNERS)]} { set view_corners $::env(VIEW_CORNERS) }
if {[llength $view_corners] > 1} {
    define_corners {*}[lmap corner $view_corners { lindex [split $corner _] 0 }]
    foreach corner $view_corners {
        set role [lindex [split $corner _] 0]
        read_liberty -corner $role $::env(CELL_DIR)/sg13g2_stdcell_${corner}.lib
        foreach lib $::env(MACRO_LIBS_[string toupper $role]) { read_liberty -corner $role $lib }
    }
    set view_corner [lindex $view_corners 0]
} elseif {$view_corner ne "lef"} {
    read_corner_views $view_corner
}

proc read_design {} {
    if {[string match *.odb $::env(INPUT)]} {
        read_db $::env(INPUT)
    } else {
        read_lef $::env(TECH_LEF)
        read_lef $::env(CELL_DIR)/sg13g2_stdcell.lef
        foreach lef $::env(MACRO_LEFS) { read_lef $lef }
        read_verilog $::env(INPUT)
        link_design $::env(LEVEL)
    }
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl

    # On-chip variation of 5% on cells and nets
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
}

proc save_stage {} {
    write_db $::env(OUTPUT).odb
    write_def $::env(OUTPUT).def
    puts [exec python3 scripts/flow_def_vias.py $::env(OUTPUT).def]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "setting $name is not given"
}

# Worst slack and total negative slack of each loaded corner
proc corner_summary {file} {
    set handle [open $file w]
    foreach scene [sta::scenes] {
        set line [format "%-5s" [$scene name]]
        foreach {kind label} {max setup min hold} {
            append line [format "  %s worst %.3f tns %.3f" $label \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]]
        }
        puts $handle $line
    }
    close $handle
}

# Hold repair with plain buffers, and their area against all standard cells
# Hold into the SRAMs gets a wider margin than the rest, by more hold
# uncertainty on their clock pins while the repair runs.
proc repair_hold {report} {
    set block [ord::get_db_block]
    set hold_margin [setting HOLD_MARGIN]
    set macro_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock == 1"]
    if {[llength $macro_clock_pins] > 0} {
        set_clock_uncertainty -hold [expr {0.05 + [setting MACRO_HOLD_MARGIN] - $hold_margin}] $macro_clock_pins
    }
    # Registers behind the input ports named in PORT_HOLD_PORTS get the margin
    # PORT_HOLD_MARGIN. The port budgets count from the mean clock arrival;
    # read flat, that mean takes in the partitions' registers, and the hold
    # of the ports that the top alone repairs must cover any part of it that
    # lies before the top's own mean at the fast corner (flow/cdu_top.mk).
    if {[info exists ::env(PORT_HOLD_MARGIN)] && $::env(PORT_HOLD_MARGIN) ne ""} {
        set ports [get_ports -quiet [setting PORT_HOLD_PORTS]]
        if {[llength $ports] == 0} { error "repair_hold: PORT_HOLD_PORTS matches no port" }
        set port_cells {}
        foreach pin [get_fanout -from $ports -endpoints_only -flat] {
            set cell [get_cells -of_objects $pin]
            if {![get_property $cell is_macro]} { lappend port_cells $cell }
        }
        set port_clock_pins [get_pins -quiet -of_objects [lsort -unique $port_cells] -filter "is_clock == 1"]
        if {[llength $port_clock_pins] == 0} { error "repair_hold: no register behind the ports [setting PORT_HOLD_PORTS]" }
        puts "repair_hold: margin [setting PORT_HOLD_MARGIN] ns at [llength $port_clock_pins] registers behind the input ports"
        set_clock_uncertainty -hold [expr {0.05 + [setting PORT_HOLD_MARGIN] - $hold_margin}] $port_clock_pins
    }
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_timing -hold -hold_margin $hold_margin
    read_sdc $::env(FLOW_SDC)
    set_max_fanout 8 [current_design]

    set hold_area 0.0
    set hold_count 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} { continue }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {![dict exists $before [$inst getName]] && [string match sg13g2_buf_* [$master getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set handle [open $report w]
    puts $handle [format "hold buffers %d, area %.1f um2 of %.1f um2 standard cells (%.2f%%)" \
        $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
    close $handle
    puts [exec cat $report]
}

# Extraction with the technology LEF's cut resistances
# The platform's estimates set every via to a tenth of the kit's resistance,
# and extraction reads its via values from the same technology, so our
# wires read faster than sign-off's. The LEF values stand only while
# extracting.
proc extract_wires {spef} {
    set cuts {}
    set layer ""
    set cut 0
    set handle [open $::env(TECH_LEF)]
    foreach line [split [read $handle] \n] {
        set line [lindex [split $line #] 0]
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        }
        if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
        if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set cuts $layer $ohms }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
            set cut 0
        }
    }
    close $handle
    if {[dict size $cuts] == 0} { error "no cut resistance found in $::env(TECH_LEF)" }

    set tech [ord::get_db_tech]
    set estimates {}
    dict for {name ohms} $cuts {
        set object [$tech findLayer $name]
        lappend estimates $object [$object getResistance]
        $object setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    foreach {object ohms} $estimates { $object setResistance $ohms }
    write_spef $spef
}
