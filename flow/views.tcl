# Timing views and constraints for every stage after synthesis

proc read_corner_views {corner} {
    read_liberty $::env(CELL_DIR)/sg13g2_stdcell_${corner}.lib
    set key [string toupper [lindex [split $corner _] 0]]
    foreach lib $::env(MACRO_LIBS_$key) { read_liberty $lib }
}

# Setup is judged at the slow corner alone until the clock tree is built
set view_corner slow_1p08V_125C
if {[info exists ::env(VIEW_CORNER)]} { set view_corner $::env(VIEW_CORNER) }
if {$view_corner ne "lef"} { read_corner_views $view_corner }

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
