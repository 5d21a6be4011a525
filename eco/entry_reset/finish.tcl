# Hit FIFO entries without reset: the spliced layout as the partition's final
# database, netlist and parasitics

set ::clock_tree_built 1
source flow/views.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_DIR)/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(INPUT)
set block [ord::get_db_block]

# Every changed net carries wiring
set handle [open $::env(CHANGED_NETS)]
set changed [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "finish: net $name is missing" }
    if {[$net getWire] eq "NULL"} { error "finish: net $name has no wiring" }
}

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
puts [exec python3 scripts/flow_def_vias.py $::env(OUTPUT).def]
write_verilog $::env(OUTPUT).v

# Extraction and the antenna check on the final wires
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_wires $::env(OUTPUT).spef
file mkdir $::env(REPORT_DIR)
set antenna_count [check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt]
puts "finish: antenna violations $antenna_count"
if {$antenna_count > 0} { error "finish: the changed nets break the antenna rule" }
