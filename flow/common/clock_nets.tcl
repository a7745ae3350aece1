# The clock nets of a level by kind. A leaf net drives only clock pins of registers, memories or blocks; every
# other net of a clock tree is a non-leaf net. Shared by the flow's clock steps and the project's clock report.

# the clock pin of a sequential cell, a memory or a block, as opposed to a pin of a tree's buffer or gate
proc bfe_is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    set name [[$iterm getMTerm] getName]
    if {[string match ICG* [$master getName]]} {
        return 0
    }
    return [expr {$name eq "CLK"}]
}

# every net of the tree of a clock port, followed through buffers, inverters and clock gates
proc bfe_clock_tree_nets {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set found {}
    set queue [list $start]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [bfe_is_sink $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            # through buffers and inverters, and through a clock gate's clock input only
            if {[string match ICG* $master] && $name ne "CLK"} {
                continue
            }
            if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict values $found]
}

proc bfe_is_leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![bfe_is_sink $iterm]} {
            return 0
        }
    }
    return 1
}
