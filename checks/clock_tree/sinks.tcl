# Flop and macro clock pins below a root, through buffers, inverters and clock gates.
proc clock_sinks {root} {
    set inst [$::block findInst $root]
    if {$inst eq "NULL"} {
        error "clock root $root is not in the design"
    }
    set sinks {}
    set pending [list [[$inst findITerm Y] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        dict set ::clock_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                lappend sinks $iterm
            } elseif {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                error "clock net [$net getName] drives [[$iterm getInst] getName] ([$master getName]), which is neither a sink nor a clock cell"
            }
        }
    }
    return $sinks
}
