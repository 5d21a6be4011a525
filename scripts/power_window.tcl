# Instance power of one level from a pin activity table, on the sign-off run's
# database, parasitics, libraries and port loads
#   env POWER_LIBS POWER_ODB POWER_SPEF POWER_PORTS POWER_ACTIVITY POWER_OUT

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)

set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# activity table: name, toggles per second, duty
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name density duty
    set activity($name) [list $density $duty]
}
close $file

# Names are compared without escapes, with the last divider as a dot.
set missing 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $pin]]
    set cut [string last / $name]
    set name "[string range $name 0 [expr {$cut - 1}]].[string range $name [expr {$cut + 1}] end]"
    if {![info exists activity($name)]} {
        if {$missing < 5} { puts "MISSING $name" }
        incr missing
        continue
    }
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] ne "input"} continue
    if {![info exists activity($name)]} {
        puts "MISSING $name"
        incr missing
        continue
    }
    sta::set_power_input_port_activity $port {*}$activity($name)
}
puts "ANNOTATED $annotated MISSING $missing"
if {$missing > 0} { exit 1 }

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
}
close $table
puts [format "TOTAL_MW %.6f" [expr {$total * 1e3}]]
