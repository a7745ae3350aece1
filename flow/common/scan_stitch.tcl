# Chains are stitched by location once the cells have places. SCAN_CHAINS names the clock of each chain: a
# chain takes only flops of its clock, split by x among the chains of that clock, and runs up one half of its
# band and down the other so that it starts and ends near its pins. The level's own flops come first, then
# the hardened blocks in the order of their names.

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

proc scan_stitch {} {
    set block [ord::get_db_block]
    set chains $::env(SCAN_CHAINS)
    set stripe [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    # flops by clock, and the first stages of synchronizers
    set flops {}
    set root {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [scan_clock_root [$inst findITerm CLK]]
        if {$clock ni $chains} {
            utl::error FLW 512 "[$inst getName] is clocked by '$clock', which no chain takes"
        }
        dict lappend flops $clock $inst
        dict set root $inst $clock
    }
    # A first stage takes its data from a flop of another clock, directly or through gates such as the
    # synchronizer's own reset gate.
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

    set blocks [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK" || [$inst findITerm scan_in[0]] eq "NULL"} continue
        list [$inst getName] $inst
    }]]

    # share each clock's flops among its chains by x
    set members {}
    foreach clock [lsort -unique $chains] {
        set indexes [lsearch -all $chains $clock]
        set list [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
        set by_x [lmap item [lsort -integer -index 0 [lmap inst $list { list [lindex [scan_center $inst] 0] $inst }]] { lindex $item 1 }]
        set count [llength $indexes]
        set total [llength $by_x]
        for {set k 0} {$k < $count} {incr k} {
            set from [expr {$total * $k / $count}]
            set to [expr {$total * ($k + 1) / $count - 1}]
            dict set members [lindex $indexes $k] [lrange $by_x $from $to]
        }
    }

    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set head [$block findBTerm scan_in\[$chain\]]
        set tail [$block findBTerm scan_out\[$chain\]]
        if {$head eq "NULL" || $tail eq "NULL"} {
            utl::error FLW 513 "chain $chain has no scan_in or scan_out port"
        }
        lassign [scan_pin_center $head] head_x head_y
        set order [scan_order [dict get $members $chain] $head_y $stripe]

        # no chain ends on a synchronizer's first stage
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $first_stages [lindex $order $last]]} {
                break
            }
        }
        if {$last >= 0} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }

        set net [$head getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_in_net_$chain]
            $head connect $net
        }
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
        }
        foreach item $blocks {
            set inst [lindex $item 1]
            set pin [$inst findITerm scan_in\[$chain\]]
            $pin disconnect
            $pin connect $net
            set out [$inst findITerm scan_out\[$chain\]]
            set net [$out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan_out_$chain]
                $out connect $net
            }
        }

        # the port leaves the tie cell that stood in for the chain
        $tail disconnect
        $tail connect $net
        utl::info FLW 514 "chain $chain on [lindex $chains $chain]: [llength $order] flops and [llength $blocks] blocks"
    }
    scan_drop_ties $block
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

scan_stitch
