# Transport registers, the handle queue and the reset registers that serve both strips or a slice are held in
# regions. Timing-driven placement leaves such a register at one end of the span that it is there to cut in
# two, so each group gets an inclusive region on the route between the ends of its data flow, which other
# cells may still enter. The strip logic at the far end of a span has no place before global placement, so a
# first placement by wire length alone finds it; the flow's own placement then starts again from the middle
# of each region and of the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the sta pins of a group's inputs or outputs
proc group_pins {group side} {
    set pins {}
    foreach inst $group {
        foreach iterm [$inst getITerms] {
            set wanted [expr {$side eq "fanin" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {$wanted && [$iterm getNet] ne "NULL"} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}

# the slice pins in the cone behind a group's inputs or ahead of its outputs
proc slice_pins {group side} {
    if {$side eq "fanin"} {
        set cone [get_fanin -to [group_pins $group fanin] -flat]
        set direction output
    } else {
        set cone [get_fanout -from [group_pins $group fanout] -flat]
        set direction input
    }
    set found {}
    foreach pin $cone {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "bfe_slice"
            && [get_property $pin direction] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

# One end of a group's data flow, behind its inputs or ahead of its outputs: the slice pins in that cone,
# or else the registers there, less the group itself and the top's own reset registers, which carry no unit
# prefix and are placed on their own. The slack between the end and the group, taken before any cell has a
# place, is what the logic on that side leaves for wire.
proc data_flow {group side} {
    set pins [group_pins $group $side]
    if {$side eq "fanin"} {
        set cells [get_fanin -to $pins -flat -startpoints_only -only_cells]
    } else {
        set cells [get_fanout -from $pins -flat -endpoints_only -only_cells]
    }
    set far {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && $inst ni $group && [string match u_* [plain_name $inst]]} {
            lappend far $inst
        }
    }
    if {[llength $far] == 0} {
        utl::error FLW 541 "[plain_name [lindex $group 0]] has no end behind its $side"
    }

    set far_cells [lmap inst $far { sta::db_inst_to_sta $inst }]
    set group_cells [lmap inst $group { sta::db_inst_to_sta $inst }]
    if {$side eq "fanin"} {
        set path [find_timing_paths -from $far_cells -to $group_cells -path_delay max]
    } else {
        set path [find_timing_paths -from $group_cells -to $far_cells -path_delay max]
    }
    set slice_pins [slice_pins $group $side]
    dict create kind [expr {[llength $slice_pins] > 0 ? "slice" : "strip"}] pins $slice_pins cells $far \
        slack [get_property [lindex $path 0] slack]
}

# where an end lies, once the first placement has put its registers
proc end_point {end} {
    if {[dict get $end kind] eq "slice"} {
        return [mean_point [lmap iterm [dict get $end pins] { box_centre [$iterm getBBox] }]]
    }
    mean_point [lmap inst [dict get $end cells] { box_centre [$inst getBBox] }]
}

# The route from a strip end to the other end, along the corridors of the floorplan. Pins on the outer edge
# of a column face a strip and are reached straight. The west strip reaches the east column's issue pins
# through the horizontal channel and the vertical one; the east strip reaches the west column's completion and
# read pins along the outer margin on the slice's side and down the vertical channel. Two strips are joined
# through the corridor nearest their mean height.
proc route {start end end_kind floorplan} {
    dict with floorplan {}
    lassign $start x0 y0
    lassign $end x1 y1
    if {$end_kind eq "slice"} {
        if {min(abs($x1 - $west_edge), abs($x1 - $east_edge)) < $tolerance} {
            return [list $start [list $x0 $y1] $end]
        }
        if {$x0 < $channel_x} {
            set corridor $channel_y
        } else {
            set corridor [expr {$y1 > $channel_y ? $north_y : $south_y}]
        }
        return [list $start [list $x0 $corridor] [list $channel_x $corridor] [list $channel_x $y1] $end]
    }
    set middle [expr {($y0 + $y1) / 2}]
    set corridor [lindex [lsort -real -index 1 [lmap y [list $north_y $channel_y $south_y] {
        list $y [expr {abs($y - $middle)}]
    }]] 0 0]
    list $start [list $x0 $corridor] [list $x1 $corridor] $end
}

# the point at a share of the length of a route of straight segments, from its start
proc route_point {points share} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set left [expr {$share * $length}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a xa ya
        lassign $b xb yb
        set segment [expr {abs($xb - $xa) + abs($yb - $ya)}]
        if {$segment > 0 && $left <= $segment} {
            set part [expr {$left / $segment}]
            return [list [expr {round($xa + $part * ($xb - $xa))}] [expr {round($ya + $part * ($yb - $ya))}]]
        }
        set left [expr {$left - $segment}]
    }
    lindex $points end
}

# A box is free where rows cover it, which keeps it off the macros and their halos, and where no earlier
# region lies.
proc box_free {box rows taken row_height} {
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {incr y $row_height} {
        if {![dict exists $rows $y]} {
            return 0
        }
        set covered 0
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    foreach other $taken {
        lassign $other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            return 0
        }
    }
    return 1
}

# The region grows from the free grid cell nearest its target, a step at a time on every side that stays
# free, until it holds the group's cells at the region density. In a channel it grows along the channel.
# A box that ends narrower than the group's widest cell cannot be legalized, so it is refused and the search
# goes on: one lone register's region grew to 0.4 um by 37 um between two others (DPL-0036).
proc region_box {target area width rows taken grid} {
    dict with grid {}
    set x [expr {$origin_x + (([lindex $target 0] - $origin_x) / $step_x) * $step_x}]
    set y [expr {$origin_y + (([lindex $target 1] - $origin_y) / $step_y) * $step_y}]
    set refused {}
    while {1} {
        set blocked [concat $taken $refused]
        set box {}
        for {set reach 0} {$reach < 1000 && $box eq ""} {incr reach} {
            foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1} {
                set x0 [expr {$x + $dx * $reach * $step_x}]
                set y0 [expr {$y + $dy * $reach * $step_y}]
                set cell [list $x0 $y0 [expr {$x0 + $step_x}] [expr {$y0 + $step_y}]]
                if {[box_free $cell $rows $blocked $row_height]} {
                    set box $cell
                    break
                }
            }
        }
        if {$box eq ""} {
            utl::error FLW 542 "no free room near [lmap value $target { expr {$value / 1000.0} }]"
        }
        set grown 1
        while {$grown} {
            set grown 0
            foreach {d0 d1 d2 d3} [list -$step_x 0 0 0  0 0 $step_x 0  0 -$step_y 0 0  0 0 0 $step_y] {
                lassign $box x0 y0 x1 y1
                if {($x1 - $x0) * double($y1 - $y0) >= $area} {
                    set grown 0
                    break
                }
                set next [list [expr {$x0 + $d0}] [expr {$y0 + $d1}] [expr {$x1 + $d2}] [expr {$y1 + $d3}]]
                if {[box_free $next $rows $blocked $row_height]} {
                    set box $next
                    set grown 1
                }
            }
        }
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 >= $width} {
            return $box
        }
        lappend refused $box
    }
}

# Soft blockages keep global placement out of the channels between the slices. Each channel's blockage is
# cut across its whole width over the span of every region in it, and a piece left narrower than 10 um between
# two windows is dropped too, since legalizing spills a full window's registers into such a sliver.
proc open_windows {block boxes} {
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        set u0 [$area xMin]
        set v0 [$area yMin]
        set u1 [$area xMax]
        set v1 [$area yMax]
        if {![$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
            continue
        }
        set along_x [expr {$u1 - $u0 >= $v1 - $v0}]
        set cuts {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                lappend cuts [expr {$along_x ? [list $x0 $x1] : [list $y0 $y1]}]
            }
        }
        if {[llength $cuts] == 0} {
            continue
        }
        odb::dbBlockage_destroy $blockage
        set from [expr {$along_x ? $u0 : $v0}]
        set last [expr {$along_x ? $u1 : $v1}]
        foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $last $last]]] {
            lassign $cut low high
            if {$low - $from > 10 * [$block getDbUnitsPerMicron] || ($low > $from && $from == ($along_x ? $u0 : $v0))} {
                set piece [expr {$along_x ? [list $from $v0 $low $v1] : [list $u0 $from $u1 $low]}]
                [odb::dbBlockage_create $block {*}$piece] setSoft
            }
            set from [expr {max($from, $high)}]
        }
    }
}

# The kit's scan flop has only an inverted output, so a register's output often passes an inverter first.
# Inverters and buffers that a group's registers drive go with the group.
proc with_followers {insts} {
    set group $insts
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell in $group || [[$cell getMaster] isSequential]} {
                    continue
                }
                set inputs 0
                set outputs 0
                foreach pin [$cell getITerms] {
                    incr inputs [$pin isInputSignal]
                    incr outputs [$pin isOutputSignal]
                }
                if {$inputs == 1 && $outputs == 1} {
                    lappend group $cell
                }
            }
        }
    }
    return $group
}

# a region is named after its group: u_issue_transport_0, slice_core_rst_0
proc region_name {insts} {
    regexp {^[^.$]+} [plain_name [lindex $insts 0]] name
    string map {[ _ ] {}} $name
}

proc hold_in_region {block name insts box} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::info FLW 543 "[format {%-24s %4d cells in %.1f %.1f %.1f %.1f} $name [llength $insts] \
        {*}[lmap value $box { expr {$value / 1000.0} }]]"
}

# corridors of the floorplan: the slice columns' outer edges, the channels' centre lines and the margins
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bfe_slice"} {
        lappend slices $inst
    }
}
set lefts [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMin }]]
set rights [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMax }]]
set bottoms [lsort -integer -unique [lmap inst $slices { [$inst getBBox] yMin }]]
set tops [lsort -integer -unique [lmap inst $slices { [$inst getBBox] yMax }]]
set floorplan [dict create \
    west_edge [lindex $lefts 0] \
    east_edge [lindex $rights end] \
    channel_x [expr {([lindex $rights 0] + [lindex $lefts end]) / 2}] \
    channel_y [expr {([lindex $tops 0] + [lindex $bottoms end]) / 2}] \
    north_y [expr {([lindex $tops end] + [$core yMax]) / 2}] \
    south_y [expr {([$core yMin] + [lindex $bottoms 0]) / 2}] \
    tolerance [$block getDbUnitsPerMicron]]

# rows by height, and the grid on which regions grow
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set grid [dict create origin_x [$core xMin] origin_y [$core yMin] step_x [expr {4 * [$site getWidth]}] \
    step_y [$site getHeight] row_height [$site getHeight]]

# The regions are filled to half their area, which leaves room for the buffers that repair puts beside the
# registers; a lone register gets at least 16 um2.
set region_density 0.5
set least_area [expr {16.0 * 1000 * 1000}]
proc group_area {insts density least} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    expr {max($area / $density, $least)}
}

proc group_width {insts} {
    tcl::mathfunc::max {*}[lmap inst $insts { [$inst getMaster] getWidth }]
}

# Transport registers, found by their flat names u_<interface>_transport[<slice>], and the handle queue,
# which is written from the issue register in the west strip and read by emission in the east.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z]+_transport(\[\d+\])?|u_handle_queue)\.} [plain_name $inst] -> name]} {
        dict lappend groups $name $inst
    }
}
if {[dict size $groups] == 0} {
    utl::error FLW 544 "no transport registers found"
}
set flows [dict create]
foreach name [lsort -dictionary [dict keys $groups]] {
    set insts [dict get $groups $name]
    dict set flows $name [list [data_flow $insts fanin] [data_flow $insts fanout]]
}

# The reset tree's registers stand at the top level, without a unit prefix. A copy that drives a slice pin is
# placed at that pin. The register that clears both port handshake registers, pr_ready in the west strip and
# rp_valid in the east, is placed midway between them.
set handshake {}
set cleared {}
foreach port {pr_ready rp_valid} {
    set register [get_fanin -to [get_ports $port] -flat -startpoints_only -only_cells]
    lappend handshake [sta::sta_to_db_inst $register]
    lappend cleared [get_fanin -to [get_pins -of_objects $register -filter "direction == input"] \
        -flat -startpoints_only -only_cells]
}
set port_reset {}
foreach cell [lindex $cleared 0] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![string match u_* [plain_name $inst]] && $cell in [lindex $cleared 1]} {
        lappend port_reset $inst
    }
}
if {[llength $port_reset] != 1} {
    utl::error FLW 545 "[llength $port_reset] registers clear both port handshake registers, not one"
}

set slice_resets [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match u_* [plain_name $inst]]} {
        set pins [slice_pins [list $inst] fanout]
        if {[llength $pins] > 0} {
            dict set slice_resets $inst [mean_point [lmap iterm $pins { box_centre [$iterm getBBox] }]]
        }
    }
}

# first placement, by wire length alone
global_placement -density $::env(PLACE_DENSITY)

# The registers at a strip end of a flow stay where the first placement put them. Left free, the issue
# registers, which feed all four issue transports, were drawn 60 um towards them, and a transport then stood at
# one end of its span. A register at the end of several flows joins the region of the first.
set transported [concat {*}[dict values $groups]]
set held {}
set strip_ends {}
dict for {name ends} $flows {
    foreach end $ends {
        if {[dict get $end kind] ne "strip"} {
            continue
        }
        set cells {}
        foreach inst [dict get $end cells] {
            if {$inst ni $transported && ![dict exists $held $inst]} {
                dict set held $inst 1
                lappend cells $inst
            }
        }
        if {[llength $cells] > 0} {
            lappend strip_ends [list [mean_point [lmap inst $cells { box_centre [$inst getBBox] }]] $cells]
        }
    }
}

# The reset copies take their places first: each must stand at its slice pin, where a transport region that
# grew there first pushed one 66 um away, whereas a transport may sit anywhere along its span.
set taken {}
dict for {inst point} $slice_resets {
    set insts [with_followers [list $inst]]
    set box [region_box $point [group_area $insts $region_density $least_area] [group_width $insts] $rows $taken $grid]
    hold_in_region $block [region_name $insts] $insts $box
    lappend taken $box
}

set index 0
foreach end $strip_ends {
    lassign $end point cells
    set box [region_box $point [group_area $cells $region_density $least_area] [group_width $cells] $rows $taken $grid]
    hold_in_region $block strip_end_[incr index] $cells $box
    lappend taken $box
}

# Each group sits on the route between the two ends of its data flow, which the route shares between them in
# proportion to the slack that each side's logic leaves.
dict for {name ends} $flows {
    lassign $ends fanin fanout
    if {[dict get $fanin kind] eq "slice"} {
        lassign [list $fanout $fanin] start end
    } else {
        lassign [list $fanin $fanout] start end
    }
    set start_point [end_point $start]
    set end_point [end_point $end]
    set path [route $start_point $end_point [dict get $end kind] $floorplan]
    set start_slack [expr {max([dict get $start slack], 1.0)}]
    set end_slack [expr {max([dict get $end slack], 1.0)}]
    set share [expr {$start_slack / ($start_slack + $end_slack)}]
    set target [route_point $path $share]
    utl::info FLW 546 [format "%s: ends at %.1f %.1f and %.1f %.1f with %.0f and %.0f ps of slack, target %.1f %.1f" \
        $name {*}[lmap value [concat $start_point $end_point] { expr {$value / 1000.0} }] \
        [dict get $start slack] [dict get $end slack] {*}[lmap value $target { expr {$value / 1000.0} }]]
    set insts [with_followers [dict get $groups $name]]
    set box [region_box $target [group_area $insts $region_density $least_area] [group_width $insts] $rows $taken $grid]
    hold_in_region $block [region_name $insts] $insts $box
    lappend taken $box
}

set insts [with_followers $port_reset]
set path [route [box_centre [[lindex $handshake 0] getBBox]] [box_centre [[lindex $handshake 1] getBBox]] \
    strip $floorplan]
set box [region_box [route_point $path 0.5] [group_area $insts $region_density $least_area] [group_width $insts] $rows $taken $grid]
hold_in_region $block [region_name $insts] $insts $box
lappend taken $box

open_windows $block $taken
