proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            if {[[$pin getMTerm] getName] eq "CLK" || $next eq "NULL"} {
                set next $pin
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# the buffer that the flow put at a port, found from the port's net: its only load for an input port, its
# driver for an output port
proc scan_port_buffer {net} {
    set pins [$net getITerms]
    if {[llength $pins] != 1} {
        return NULL
    }
    set inst [[lindex $pins 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
    }
    return $inst
}

proc scan_port_buffer_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    utl::error FLW 515 "[$inst getName] has no $direction pin"
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_pin_center {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    utl::error FLW 511 "[$bterm getName] has no place"
}

# serpentine through stripes of rows, in the given direction of y
proc scan_snake {flops stripe rising} {
    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set band [expr {$y / $stripe}]
        if {!$rising} {
            set band [expr {-$band}]
        }
        lappend keyed [list $band [expr {($band % 2) ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc scan_order {flops head_y stripe} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_center $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    set ys [lmap inst $flops { lindex [scan_center $inst] 1 }]
    set rising [expr {$head_y <= ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    concat [scan_snake $west $stripe $rising] [scan_snake $east $stripe [expr {!$rising}]]
}

# A synchronizer's first stage takes its data from a flop of another clock, directly or through gates such as
# the synchronizer's own reset gate. ROOT maps each scan flop to the clock of its chain.
proc scan_first_stages {root} {
    set first_stages {}
    foreach inst [dict keys $root] {
        set queue [list [[$inst findITerm D] getNet]]
        set seen {}
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set driver [scan_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[dict exists $root $source]} {
                if {[dict get $root $source] ne [dict get $root $inst]} {
                    dict set first_stages $inst 1
                }
                continue
            }
            if {[[$source getMaster] isBlock] || [[$source getMaster] isSequential]} {
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    return $first_stages
}

# tie cells whose output now reads nowhere
proc scan_drop_ties {block} {
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}
