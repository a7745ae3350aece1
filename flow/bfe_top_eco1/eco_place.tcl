source [file join [file dirname [info script]] eco_procedures.tcl]

eco_load $::env(START_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_read_constraints

# the release as it stands
remove_fillers
set start_cells [eco_cells]
set start_pins [eco_nets]
puts "release: [dict size $start_cells] cells without fill, [dict size $start_pins] nets"

global_route -start_incremental

# The release's slack through every net that the patch extends, before the change, on the estimates that the
# repair sees afterwards.
set patch [open $::env(ECO_PATCH)]
set lines [lmap line [split [read $patch] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    set line
}]
close $patch
set extended {}
foreach line $lines {
    set words [lassign $line command]
    switch -- $command {
        add_cell {
            set names [lmap {pin name} [lindex $words 2] { set name }]
        }
        add_register {
            set names [lmap {pin name} [lindex $words 3] { set name }]
        }
        connect {
            set names [lrange $words 2 2]
        }
        default {
            set names {}
        }
    }
    foreach name $names {
        foreach candidate [list $name [eco_odb_name $name]] {
            if {[$block findNet $candidate] ne "NULL"} {
                dict set extended $candidate 1
            }
        }
    }
}
estimate_parasitics -placement
set before {}
foreach name [dict keys $extended] {
    dict set before $name [eco_release_slack [$block findNet $name]]
}
puts "[dict size $before] nets of the release extended by the patch"

# patch
proc eco_connect {inst pins} {
    foreach {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 604 "[[$inst getMaster] getName] has no pin $pin"
        }
        $iterm disconnect
        $iterm connect [eco_find_net $name]
    }
}

proc eco_add_cell {name master_name pins kind} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 605 "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [eco_odb_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 606 "instance $name exists already"
    }
    eco_set_kind $inst $kind
    eco_connect $inst $pins
    return $inst
}

set new_cells {}
set registers {}
set removed {}
set commands {}
foreach line $lines {
    set words [lassign $line command]
    dict incr commands $command
    switch -- $command {
        remove_cell {
            set inst [eco_find_inst [lindex $words 0]]
            lappend removed "[lindex $words 0] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
        }
        add_net {
            if {[odb::dbNet_create $block [eco_odb_name [lindex $words 0]]] eq "NULL"} {
                utl::error FLW 607 "net [lindex $words 0] exists already"
            }
        }
        add_cell {
            lassign $words name master pins
            lappend new_cells [eco_add_cell $name $master $pins logic]
        }
        add_register {
            lassign $words name master clock pins
            set inst [eco_add_cell $name $master $pins flop]
            lappend new_cells $inst
            dict set registers $inst $clock
        }
        connect {
            lassign $words name pin net
            eco_connect [eco_find_inst $name] [list $pin $net]
        }
        default {
            utl::error FLW 608 "unknown patch command: $line"
        }
    }
}
puts "patch: $commands"
puts "removed: [join $removed {, }]"
odb::dbStringProperty_create $block eco_removed [join $removed {, }]

# nets that the patch emptied go, and every other net needs a driver
set emptied 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]
    foreach bterm [$net getBTerms] {
        incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins == 0} {
        odb::dbNet_destroy $net
        incr emptied
    } elseif {$drivers != 1} {
        utl::error FLW 609 "net [$net getName] has $drivers drivers after the patch"
    }
}
puts "$emptied nets left without pins removed"

# new cells at the mean of their pins
# A load on a net with many pins counts only the net's driver, which is where the new branch will start.
# A new register stands by the new logic that drives it, or by its loads where a release net drives it,
# because the mean of a far driver and a near load would leave it halfway with a wire on each side.
proc eco_register_side {inst} {
    set data [$inst findITerm D]
    set driver [scan_driver [$data getNet]]
    if {$driver ne "NULL" && [eco_kind [$driver getInst]] ne ""} {
        return $data
    }
    return [$inst findITerm QN]
}

proc eco_pin_points {inst} {
    set points {}
    set side ""
    if {[eco_kind $inst] eq "flop"} {
        set side [eco_register_side $inst]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$side ne "" && $iterm ne $side} {
            continue
        }
        set others [lmap other [$net getITerms] { if {[$other getInst] eq $inst} continue; set other }]
        set ports [$net getBTerms]
        if {[$iterm isInputSignal] && [llength $others] + [llength $ports] > 8} {
            set others [lmap other $others { if {[$other isOutputSignal]} { set other } else continue }]
            set ports [lmap port $ports { if {[$port getIoType] eq "INPUT"} { set port } else continue }]
        }
        foreach other $others {
            if {[[$other getInst] isPlaced]} {
                lappend points [lrange [$other getAvgXY] 1 2]
            }
        }
        foreach port $ports {
            lappend points [scan_pin_center $port]
        }
    }
    return $points
}

proc eco_place_at_mean {inst points} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {round($x / [llength $points] - [$master getWidth] / 2.0)}]
    set y [expr {round($y / [llength $points] - [$master getHeight] / 2.0)}]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Cells that connect only to new cells wait for a later round, and a few more rounds then let every cell see
# all its neighbours placed.
set waiting $new_cells
set round 0
while {[llength $waiting]} {
    set left {}
    set placed {}
    foreach inst $waiting {
        set points [eco_pin_points $inst]
        if {[llength $points]} {
            lappend placed [list $inst $points]
        } else {
            lappend left $inst
        }
    }
    if {[llength $left] == [llength $waiting]} {
        utl::error FLW 610 "[llength $left] new cells connect to nothing placed, first [[lindex $left 0] getName]"
    }
    foreach item $placed {
        eco_place_at_mean {*}$item
    }
    set waiting $left
    incr round
}
for {set sweep 0} {$sweep < 4} {incr sweep} {
    foreach inst $new_cells {
        eco_place_at_mean $inst [eco_pin_points $inst]
    }
}
puts "[llength $new_cells] new cells placed in $round rounds"
eco_legalize

# scan enable
# Each new register takes the net of the scan enable tree whose scan enable pins lie nearest to it.
proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_nearest {point candidates} {
    set best ""
    foreach candidate $candidates {
        set distance [eco_distance $point $candidate]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

proc eco_tour {points from} {
    set tour {}
    set length 0
    while {[llength $points]} {
        set best 0
        for {set i 1} {$i < [llength $points]} {incr i} {
            if {[eco_distance $from [lindex $points $i]] < [eco_distance $from [lindex $points $best]]} {
                set best $i
            }
        }
        set point [lindex $points $best]
        incr length [eco_distance $from $point]
        lappend tour $point
        set from $point
        set points [lreplace $points $best $best]
    }
    list $tour $length
}

proc eco_centre {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

proc eco_repeater {inst} {
    set inputs [llength [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    expr {$inputs == 1 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

set queue [list [[$block findBTerm scan_en] getNet]]
set enable_pins {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend enable_pins [concat [lrange [$iterm getAvgXY] 1 2] [list $net]]
        } elseif {[eco_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
}
set enable_nets {}
dict for {inst clock} $registers {
    set nearest [eco_nearest [scan_center $inst] $enable_pins]
    [$inst findITerm SE] connect [lindex $nearest 2]
    dict incr enable_nets [[lindex $nearest 2] getName]
}
puts "scan enable nets used: $enable_nets"

# clock
# Each new register takes the nearest leaf of its clock's tree, followed from the port through buffers only, so
# never a leaf behind a clock gate. Leaves that drive memories or blocks are left out.
proc eco_clock_leaves {port} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm $port] getNet]]
    set sinks {}
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[bfe_is_leaf_net $net]} {
            set points {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                    set points {}
                    break
                }
                lappend points [concat [lrange [$iterm getAvgXY] 1 2] [list $net]]
            }
            set sinks [concat $sinks $points]
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [eco_repeater [$iterm getInst]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

proc eco_leaf_slew {net} {
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
    }
    return $slew
}

# groups of POINTS ({x y payload}) in which each point lies within REACH of another
proc eco_groups {points reach} {
    set groups {}
    foreach point $points {
        set joined [list $point]
        set apart {}
        foreach group $groups {
            set near 0
            foreach other $group {
                if {[eco_distance $point $other] <= $reach} {
                    set near 1
                    break
                }
            }
            if {$near} {
                set joined [concat $joined $group]
            } else {
                lappend apart $group
            }
        }
        set groups [concat $apart [list $joined]]
    }
    return $groups
}

# the two halves of a group, split across its longer side
proc eco_halves {group} {
    set xs [lmap point $group { lindex $point 0 }]
    set ys [lmap point $group { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $group]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Each group of new registers within 20 um of one another joins the nearest leaf of its clock that keeps the
# leaf's slew within 90% of the limit on placement estimates, or within 1 ps of its own and 95% of the limit,
# so that registers that talk to each other share a leaf and a register far from the rest takes a leaf beside
# it. A group that none of the sixteen nearest leaves takes is split in two.
estimate_parasitics -placement
set clock_nets {}
foreach clock [lsort -unique [dict values $registers]] {
    set sinks [eco_clock_leaves $clock]
    set leaf_nets [lsort -unique [lmap sink $sinks { lindex $sink 2 }]]
    set group [lmap inst [dict keys $registers] { if {[dict get $registers $inst] ne $clock} continue; set inst }]
    puts "$clock: [llength $leaf_nets] leaves outside the clock gates, [llength $group] new registers"
    set pending [eco_groups [lmap inst $group { concat [scan_center $inst] [list $inst] }] 20000]
    while {[llength $pending]} {
        set pending [lassign $pending cluster]
        set centre [eco_centre $cluster]
        set distances [dict create]
        foreach sink $sinks {
            set net [lindex $sink 2]
            set distance [eco_distance $centre $sink]
            if {![dict exists $distances $net] || $distance < [dict get $distances $net]} {
                dict set distances $net $distance
            }
        }
        set ranked [lsort -real -stride 2 -index 1 $distances]
        set taken ""
        foreach {net distance} [lrange $ranked 0 15] {
            set before [eco_leaf_slew $net]
            foreach point $cluster {
                [[lindex $point 2] findITerm CLK] connect $net
            }
            estimate_parasitics -placement
            set after [eco_leaf_slew $net]
            puts [format "  %s: %.1f ps before, %.1f ps with %d new registers" [$net getName] $before $after [llength $cluster]]
            if {$after <= max(0.9 * $::env(BFE_CLOCK_SLEW), $before + 1.0) && $after <= 0.95 * $::env(BFE_CLOCK_SLEW)} {
                set taken $net
                break
            }
            foreach point $cluster {
                [[lindex $point 2] findITerm CLK] disconnect
            }
        }
        if {$taken eq ""} {
            if {[llength $cluster] == 1} {
                utl::error FLW 612 "no leaf of $clock near [[lindex $cluster 0 2] getName] takes another register"
            }
            set pending [concat $pending [eco_halves $cluster]]
            continue
        }
        lappend clock_nets $taken
        puts [format "clock leaf %s: %d new registers, %.0f um from their centre, slew %.1f ps" [$taken getName] \
            [llength $cluster] [expr {[dict get $distances $taken] / 1000.0}] [eco_leaf_slew $taken]]
    }
}
set clock_nets [lsort -unique $clock_nets]

# scan chains
# A chain is followed from its scan input through repeaters to each flop's scan input, a block's scan input
# or the scan output. Every hop into a flop is a place where the new registers can go in.
proc eco_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set blocks 0
    set hops {}
    while {1} {
        set queue [list $net]
        set next {}
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    lappend next [list port $bterm]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                    lappend next [list flop $iterm]
                } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
                    lappend next [list block $iterm]
                } elseif {[eco_repeater $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend queue [$out getNet]
                        }
                    }
                }
            }
        }
        if {[llength $next] != 1} {
            utl::error FLW 612 "chain $chain forks or stops at [$net getName]"
        }
        lassign [lindex $next 0] kind pin
        switch $kind {
            port {
                return [list $flops $blocks $hops]
            }
            block {
                incr blocks
                set net [[[$pin getInst] findITerm scan_out\[$chain\]] getNet]
            }
            flop {
                set inst [$pin getInst]
                set feed [scan_driver [$pin getNet]]
                if {$feed ne "NULL" && [llength $flops]} {
                    lappend hops [list [lrange [$feed getAvgXY] 1 2] [scan_center $inst] $pin]
                }
                lappend flops $inst
                set net [[$inst findITerm QN] getNet]
            }
        }
    }
}


set chains {}
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    lassign [eco_chain $chain] flops blocks hops
    set clock [scan_clock_root [[lindex $flops 0] findITerm CLK]]
    dict set chains $chain [list $clock [llength $flops] $blocks $hops]
    puts "chain $chain on $clock before: [llength $flops] flops and $blocks blocks"
}

# The new registers of each clock go in as one run at the hop where they add the least wire. Hops are ranked
# by their detour through the registers' centre first, and the best fifty are priced in full.
foreach clock [lsort -unique [dict values $registers]] {
    set points [lmap inst [dict keys $registers] {
        if {[dict get $registers $inst] ne $clock} continue
        concat [scan_center $inst] [list $inst]
    }]
    set centre [eco_centre $points]
    set ranked {}
    dict for {chain entry} $chains {
        lassign $entry chain_clock - - hops
        if {$chain_clock ne $clock} {
            continue
        }
        foreach hop $hops {
            lassign $hop from to
            set detour [expr {[eco_distance $from $centre] + [eco_distance $centre $to] - [eco_distance $from $to]}]
            lappend ranked [list $detour $chain {*}$hop]
        }
    }
    set best ""
    foreach hop [lrange [lsort -integer -index 0 $ranked] 0 49] {
        lassign $hop - chain from to pin
        lassign [eco_tour $points $from] tour length
        set added [expr {$length + [eco_distance [lindex $tour end] $to] - [eco_distance $from $to]}]
        if {$best eq "" || $added < $best_added} {
            set best [list $chain $pin $tour]
            set best_added $added
        }
    }
    if {$best eq ""} {
        utl::error FLW 613 "no scan chain shifts on $clock"
    }
    lassign $best chain pin tour
    set net [$pin getNet]
    foreach point $tour {
        set inst [lindex $point 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }
    $pin disconnect
    $pin connect $net
    puts [format "%d registers of %s into chain %d ahead of %s, %.1f um of wire added" [llength $tour] $clock $chain \
        [[$pin getInst] getName] [expr {double($best_added) / $dbu}]]
}
dict for {chain entry} $chains {
    lassign [eco_chain $chain] flops blocks
    puts "chain $chain on [lindex $entry 0]: [lindex $entry 1] flops before, [llength $flops] after, $blocks blocks"
}

# repair of the change
eco_tag_nets $start_pins
estimate_parasitics -placement
eco_repair $start_cells $before

# global routes of the nets that changed
foreach net [eco_tag_nets $start_pins] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
global_route -end_incremental -verbose

# repair at global route
# Placement estimates miss the detours of a crowded strip, so what still fails on the global routes is
# repaired again, in rounds that end when one changes nothing.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    if {![eco_failing [eco_endpoints]]} {
        break
    }
    set round_cells [eco_cells]
    set round_nets [eco_nets]
    global_route -start_incremental
    eco_repair $round_cells
    foreach net [eco_tag_nets $round_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -verbose
    if {[eco_cells] eq $round_cells} {
        puts "repair round $round at global route changed nothing"
        break
    }
}

# what changed
# Unchanged cells must keep their masters, which dont_touch should have made sure of.
foreach inst [$block getInsts] {
    if {[eco_kind $inst] eq "" && [dict get $start_cells [$inst getName]] ne [[$inst getMaster] getName]} {
        utl::warn FLW 614 "[$inst getName] of the release went from [dict get $start_cells [$inst getName]]\
            to [[$inst getMaster] getName]"
    }
}
set nets {}
foreach net [$block getNets] {
    set kind [eco_kind $net]
    if {$kind ne ""} {
        dict incr nets $kind
    }
}
puts "cells added by kind: [eco_count_kinds]"
puts "nets of the change: $nets"

write_db $::env(ECO_DATABASE)

estimate_parasitics -global_routing
eco_report_timing "global route" [eco_endpoints]
