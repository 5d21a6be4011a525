# Final netlists of a level: logical, and with every physical-only cell

read_db $::env(INPUT)

# Fill, decap, tap, end cap and antenna diode masters, by their LEF class
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set class [$master getType]
        if {$class in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $class]} {
            lappend physical_masters [$master getName]
        }
    }
}

set physical_count 0
set instance_count 0
foreach inst [[ord::get_db_block] getInsts] {
    incr instance_count
    if {[[$inst getMaster] getName] in $physical_masters} { incr physical_count }
}
puts "handoff netlist: $instance_count instances, $physical_count of them physical-only ([join $physical_masters { }])"

write_verilog -remove_cells $physical_masters $::env(NETLIST)

# The physical netlist carries the supply connections, without which fill
# and decap instances would stand unconnected
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
