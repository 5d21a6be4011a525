# Paths that power recovery leaves alone
#
# The port budgets are the neighbours' delays and leave the seed and road
# port paths about 0.3 ns, and the store read path has well under 1 ns for
# its wire and setup. Power recovery spends slack above its margin on the
# global routes' estimate, which read 0.2 ns optimistic at the store read
# and left a buf_4 on about 300 fF there at release 1.3.1. The cells and
# nets between these ports or pins and the first register are therefore
# untouchable while recovery runs.
#
# Settings: KEEP_FROM_PORTS and KEEP_TO_PORTS (port name patterns) and
# KEEP_FROM_PINS (instance/pin patterns of macro outputs).

proc keep_is_register {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GATE}} { return 1 }
    }
    return 0
}

# Cells and nets from a net forward to the registers it reaches
proc keep_forward {net depth instsVar netsVar} {
    upvar 1 $instsVar insts $netsVar nets
    if {$depth > 40 || [dict exists $nets $net]} { return }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set inst [$iterm getInst]
        if {[keep_is_register $inst] || [dict exists $insts $inst]} { continue }
        dict set insts $inst 1
        foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                keep_forward [$out getNet] [expr {$depth + 1}] insts nets
            }
        }
    }
}

# Cells and nets from a net back to the registers that drive it
proc keep_backward {net depth instsVar netsVar} {
    upvar 1 $instsVar insts $netsVar nets
    if {$depth > 40 || [dict exists $nets $net]} { return }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { continue }
        set inst [$iterm getInst]
        if {[keep_is_register $inst] || [dict exists $insts $inst]} { continue }
        dict set insts $inst 1
        foreach in [$inst getITerms] {
            if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
                keep_backward [$in getNet] [expr {$depth + 1}] insts nets
            }
        }
    }
}

# Marks the kept cells and nets untouchable (1) or touchable again (0)
proc keep_paths {state} {
    set block [ord::get_db_block]
    set insts {}
    set nets {}
    foreach pattern [setting KEEP_FROM_PORTS ""] {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
                keep_forward [$bterm getNet] 0 insts nets
            }
        }
    }
    foreach pattern [setting KEEP_TO_PORTS ""] {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                keep_backward [$bterm getNet] 0 insts nets
            }
        }
    }
    foreach pattern [setting KEEP_FROM_PINS ""] {
        lassign [split $pattern /] inst_name term_pattern
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "keep paths: no instance $inst_name" }
        foreach iterm [$inst getITerms] {
            if {[string match $term_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                keep_forward [$iterm getNet] 0 insts nets
            }
        }
    }
    foreach inst [dict keys $insts] { $inst setDoNotTouch $state }
    foreach net [dict keys $nets] { $net setDoNotTouch $state }
    puts "keep paths: [dict size $insts] cells and [dict size $nets] nets [expr {$state ? {kept from} : {released after}}] power recovery"
}
