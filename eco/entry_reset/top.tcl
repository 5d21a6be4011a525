# Hit FIFO entries without reset: release 2.0's top layout as the top's
# database, read from its DEF and written again unchanged

read_lef $::env(TECH_LEF)
foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(INPUT)
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
puts [exec python3 scripts/flow_def_vias.py $::env(OUTPUT).def]
write_verilog $::env(OUTPUT).v
