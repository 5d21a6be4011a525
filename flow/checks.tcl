# Checks on a placed level: endpoints, macros and supplies

source flow/views.tcl
read_design
set block [ord::get_db_block]
set failures {}
set lines {}

# Unconstrained endpoints
set report $::env(BUILD_DIR)/reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set setup_text [read $handle]
close $handle
if {[regexp {unconstrained endpoints} $setup_text]} {
    lappend failures "unconstrained endpoints, see $report"
}
lappend lines "unconstrained endpoint report: $report"

# Macros: placed and fixed, inside the core, in R0 or MX, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is in [$inst getOrient], not R0 or MX"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} { continue }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
lappend lines "macros checked: [llength $macros]"

# Supplies: every supply pin on VDD or VSS, and each grid connected
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            incr loose
            if {$loose <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS" }
        }
    }
}
lappend lines "unconnected supply pins: $loose"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

set handle [open $::env(BUILD_DIR)/reports/checks.rpt w]
foreach line $lines { puts $handle $line }
foreach failure $failures { puts $handle "FAIL $failure" }
puts $handle [expr {[llength $failures] ? "result: FAIL" : "result: PASS"}]
close $handle
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "checks: PASS"
