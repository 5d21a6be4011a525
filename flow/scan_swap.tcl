# Mux-scan flops in place of the plain ones; the chains are stitched after global placement

set db [ord::get_db]
set scan_en_term [$block findBTerm scan_en]
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_term connect $scan_en_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> only_q drive]} {
        continue
    }
    set scan_master [$db findMaster sg13g2_sdfrbp${only_q}_${drive}]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} { $group addInst $scan_inst }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en_net
    incr swapped
}
puts "scan swap: $swapped flops replaced by mux-scan flops"
