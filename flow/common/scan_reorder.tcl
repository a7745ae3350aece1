# Once the tree is built, the flops of each chain are put in a new order by clock. A shift hop between flops on
# different leaf nets carries only wire, and at the fast aged corner the derates on the clock paths that the two
# flops do not share ask more than that of its hold check, so on the first stitch, by location alone, 6,181 of
# the top's 11,394 hold buffers served such hops. The chain now visits the leaf nets from the latest to the earliest, in steps of
# BFE_SCAN_ARRIVAL_STEP ps, so that a hop from one leaf to another goes to an earlier clock. Within a step it
# takes the nearest leaf next, and within a leaf the nearest flop.

source $::env(BFE_ROOT)/flow/common/scan_procedures.tcl

proc scan_is_repeater {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        incr inputs [$iterm isInputSignal]
    }
    expr {$inputs == 1 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}
}

# the next element of a chain behind NET, through repeaters: a flop's SI, a block's scan input or the port, as
# {kind pin entry}, where the entry is the load pin on NET that leads to it
proc scan_next {net chain repeaters_name} {
    upvar $repeaters_name repeaters
    set start $net
    set queue [list [list $net ""]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net entry
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found [list port $bterm [expr {$entry eq "" ? $bterm : $entry}]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set first [expr {$entry eq "" ? $iterm : $entry}]
            if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend found [list flop $iterm $first]
            } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
                lappend found [list block $iterm $first]
            } elseif {[scan_is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] $first]
                        lappend repeaters [$inst getName]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 531 "chain $chain forks or stops at [$start getName] ([llength $found] next elements)"
    }
    return [lindex $found 0]
}

# the flops of a chain in their present order, the net that feeds the first and the pin after the last
proc scan_walk {block chain repeaters_name} {
    upvar $repeaters_name repeaters
    set head [$block findBTerm scan_in\[$chain\]]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        utl::error FLW 532 "chain $chain has no scan_in net"
    }
    set flops {}
    set net [$head getNet]
    set head_net ""
    while {1} {
        lassign [scan_next $net $chain repeaters] kind pin entry
        if {$kind ne "flop"} {
            return [list $flops $head_net $kind $pin $entry]
        }
        if {$head_net eq ""} {
            set head_net [$pin getNet]
        }
        set inst [$pin getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 533 "[$inst getName] on chain $chain drives nothing"
        }
    }
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest neighbour through ITEMS, each {x y payload}, from the point FROM
proc scan_nearest_tour {items from} {
    set tour {}
    while {[llength $items]} {
        set best 0
        set best_distance [scan_distance $from [lindex $items 0]]
        for {set i 1} {$i < [llength $items]} {incr i} {
            set distance [scan_distance $from [lindex $items $i]]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend tour $item
        set from $item
    }
    return $tour
}

proc scan_reorder {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step $::env(BFE_SCAN_ARRIVAL_STEP)
    set chains $::env(SCAN_CHAINS)

    # every flop's clock arrival, and its clock for the synchronizer rule
    estimate_parasitics -placement
    set arrival {}
    foreach pin [all_registers -clock_pins] {
        dict set arrival [[sta::sta_to_db_pin $pin] getInst] [get_property $pin arrival_max_rise]
    }
    set root {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set root $inst [scan_clock_root [$inst findITerm CLK]]
        }
    }
    set first_stages [scan_first_stages $root]

    set repeaters {}
    set orders {}
    set hops_before 0
    set hops_after 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        lassign [scan_walk $block $chain repeaters] flops head_net tail_kind tail_pin tail_entry
        if {[llength $flops] < 3} {
            continue
        }

        # leaf nets with their mean arrival and centre
        # The first and last flops stay where the stitch put them, beside the chain's ends, since the paths from
        # the scan input and to the next element are timed at the functional clock too.
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set leaves {}
        foreach inst [lrange $flops 1 end-1] {
            if {![dict exists $arrival $inst]} {
                utl::error FLW 536 "[$inst getName] on chain $chain has no clock arrival"
            }
            dict lappend leaves [[$inst findITerm CLK] getNet] $inst
        }
        set groups {}
        dict for {net members} $leaves {
            set sum 0.0
            set xs 0
            set ys 0
            foreach inst $members {
                set sum [expr {$sum + [dict get $arrival $inst]}]
                lassign [scan_center $inst] x y
                incr xs $x
                incr ys $y
            }
            set count [llength $members]
            lappend groups [list [expr {$xs / $count}] [expr {$ys / $count}] $members [expr {$sum / $count}]]
        }

        # steps of arrival from the latest, the nearest leaf next within a step, the nearest flop within a leaf
        set by_step {}
        foreach group $groups {
            dict lappend by_step [expr {int(floor([lindex $group 3] / $step))}] $group
        }
        set position [scan_center $first]
        set keys [lsort -integer -decreasing [dict keys $by_step]]
        set order [list $first]
        foreach key $keys {
            # the last step is toured back from the chain's next element, so that the chain ends near it
            if {$key == [lindex $keys end]} {
                set groups_in_order [lreverse [scan_nearest_tour [dict get $by_step $key] [scan_center $last]]]
            } else {
                set groups_in_order [scan_nearest_tour [dict get $by_step $key] $position]
            }
            foreach group $groups_in_order {
                set items [lmap inst [lindex $group 2] { concat [scan_center $inst] [list $inst] }]
                foreach item [scan_nearest_tour $items $position] {
                    lappend order [lindex $item 2]
                    set position [lrange $item 0 1]
                }
            }
        }
        lappend order $last

        # no chain ends on a synchronizer's first stage
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $first_stages [lindex $order $last]]} {
                break
            }
        }
        if {$last >= 0} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }

        # hops to a later clock, before and after
        foreach list [list $flops $order] counter {hops_before hops_after} {
            for {set i 1} {$i < [llength $list]} {incr i} {
                if {[dict get $arrival [lindex $list $i]] > [dict get $arrival [lindex $list [expr {$i - 1}]]] + $step} {
                    incr $counter
                }
            }
        }

        # stitch again: the first flop on the old head net, each next one on the QN net before it, and the
        # chain's next element on the last QN net
        foreach inst $order {
            [$inst findITerm SI] disconnect
        }
        set net $head_net
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        $tail_entry disconnect
        $tail_entry connect $net
        lappend orders $order
        utl::info FLW 534 "chain $chain: [llength $order] flops over [llength $groups] leaf nets, then a $tail_kind"
    }

    # A hop longer than BFE_SCAN_HOP_REACH um gets repeaters along it, the first beside the launching flop, so
    # that the launching flop's own net carries no long wire and the hop meets the functional clock, at which
    # its path is timed as well.
    set scan_inputs {}
    foreach pin [get_pins -quiet */SI] {
        dict set scan_inputs [sta::sta_to_db_pin $pin] $pin
    }
    set reach [expr {$::env(BFE_SCAN_HOP_REACH) * $dbu}]
    set hop_repeaters 0
    foreach order $orders {
        for {set i 1} {$i < [llength $order]} {incr i} {
            lassign [scan_center [lindex $order [expr {$i - 1}]]] x0 y0
            lassign [scan_center [lindex $order $i]] x1 y1
            set count [expr {int(floor((abs($x1 - $x0) + abs($y1 - $y0)) / $reach))}]
            set load [dict get $scan_inputs [[lindex $order $i] findITerm SI]]
            for {set k 1} {$k <= $count} {incr k} {
                set share [expr {double($k) / $count}]
                set inst [insert_buffer -buffer_cell $::env(BFE_SCAN_HOP_BUFFER) -load_pins $load \
                    -location [list [expr {($x1 + $share * ($x0 - $x1)) / $dbu}] [expr {($y1 + $share * ($y0 - $y1)) / $dbu}]] \
                    -buffer_name scan_repeat -net_name scan_repeat]
                set load [get_pins -of_objects $inst -filter "direction == input"]
                incr hop_repeaters
            }
        }
    }

    # repeaters that served only the old order
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name [lsort -unique $repeaters] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set out [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
            set net [$out getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    utl::info FLW 535 "scan hops to a later clock by more than $step ps: $hops_before before and $hops_after after;\
        $removed repeaters of the old order removed, $hop_repeaters added along long hops"
}

scan_reorder
