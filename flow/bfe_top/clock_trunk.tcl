source $::env(BFE_ROOT)/flow/common/pre_cts.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# slices and channels
set slice_master bfe_slice
set slices {}
set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    lappend slices $inst
    set box [$inst getBBox]
    lappend columns [$box xMin] [$box xMax]
    lappend rows [$box yMin] [$box yMax]
}
if {[llength $slices] != 4} {
    utl::error FLW 551 "the core clock trunk expects 4 slices, found [llength $slices]"
}
set columns [lsort -integer -unique $columns]
set rows [lsort -integer -unique $rows]
set channel_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0 / $dbu}]
set channel_y [expr {([lindex $rows 1] + [lindex $rows 2]) / 2.0 / $dbu}]
set west_edge [expr {[lindex $columns 0] / $dbu}]
set east_edge [expr {[lindex $columns 3] / $dbu}]
set core_west [expr {[$core xMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set core_south [expr {[$core yMin] / $dbu}]

set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set clock_net [get_nets -of_objects [get_ports core_clk]]

proc trunk_buffer {cell loads x y name} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    return [get_pins -of_objects $inst -filter "direction == input"]
}

proc output_net {input} {
    get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $input] -filter "direction == output"]
}

# The trunk's own wires run at twice the width and spacing, which keeps the edge at the end of a 90 um span
# near 25 ps rather than 34 ps.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
proc trunk_wire {input layers} {
    set net [output_net $input]
    set_net_routing -layers $layers $net
    assign_ndr -ndr clock_trunk -net [get_full_name $net]
    return $net
}

# sinks by region
# Every pin of the port's net but the slices' goes to the nearest strip or to the centre, whichever is closer
# along the channels, and within a region the clock gates apart from the registers.
set regions [dict create west [list [expr {($core_west + $west_edge) / 2}] $channel_y] \
    east [list [expr {($east_edge + $core_east) / 2}] $channel_y] centre [list $channel_x $channel_y]]
set sinks [dict create]
set slice_pins {}
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $slice_master} {
        lappend slice_pins $pin
        continue
    }
    lassign [$iterm getAvgXY] - x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set best ""
    dict for {name point} $regions {
        lassign $point region_x region_y
        set distance [expr {abs($x - $region_x) + abs($y - $region_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    dict lappend sinks $best,[expr {[string match ICG* [$master getName]] ? "gates" : "registers"}] $pin
}

# region taps
# A region's tap drives its clock gates and the tap of its registers, so that the gates, each with a tree of
# its own behind it, sit high in the region's tree.
set ends {}
set register_inputs [dict create]
set register_nets {}
set region_nets {}
set tap_inputs [dict create]
dict for {name point} $regions {
    lassign $point x y
    foreach kind {registers gates} {
        set $kind [expr {[dict exists $sinks $name,$kind] ? [dict get $sinks $name,$kind] : {}}]
    }
    set input [trunk_buffer $::env(BFE_TRUNK_TAP) $registers $x $y clktrunk_${name}_registers]
    lappend register_nets [output_net $input]
    dict set register_inputs $name $input
    set input [trunk_buffer $::env(BFE_TRUNK_TAP) [concat $gates [list $input]] $x $y clktrunk_$name]
    lappend ends [get_full_name [get_cells -of_objects $input]]
    lappend region_nets [output_net $input]
    dict set tap_inputs $name $input
    utl::info FLW 552 "$name region at [format {%.1f %.1f} $x $y]: [llength $registers] registers and\
        [llength $gates] clock gates"
}

# slice taps, below each slice's clock pin in the horizontal channel
set branch_loads [dict create west {} east {}]
foreach pin $slice_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set x [expr {$x / $dbu}]
    set side [expr {$x < $channel_x ? "west" : "east"}]
    set name clktrunk_[[[sta::sta_to_db_pin $pin] getInst] getName]
    set input [trunk_buffer $::env(BFE_TRUNK_TAP) [list $pin] $x $channel_y $name]
    lappend ends [get_full_name [get_cells -of_objects $input]]
    dict lappend branch_loads $side $input
}

# A relay halfway between the centre and each strip's tap carries the branch on to the strip.
set trunk_nets {}
foreach side {west east} {
    set relay [trunk_buffer $::env(BFE_TRUNK_BUFFER) [dict get $tap_inputs $side] \
        [expr {($channel_x + [lindex [dict get $regions $side] 0]) / 2}] $channel_y clktrunk_relay_$side]
    lappend trunk_nets [trunk_wire $relay M6-M6]
    dict lappend branch_loads $side $relay
}

# branches at the centre
set rise_loads [dict get $tap_inputs centre]
foreach side {west east} {
    set offset [expr {$side eq "west" ? -2.0 : 2.0}]
    set branch [trunk_buffer $::env(BFE_TRUNK_BUFFER) [dict get $branch_loads $side] \
        [expr {$channel_x + $offset}] $channel_y clktrunk_branch_$side]
    lappend trunk_nets [trunk_wire $branch M6-M6]
    lappend rise_loads $branch
}

# The root stands at the port and a repeater three fifths of the way up the vertical channel, since the
# repeater's own span carries the two branches and the centre's tap, and the root's only the repeater.
set rise [trunk_buffer $::env(BFE_TRUNK_BUFFER) $rise_loads $channel_x [expr {$core_south + 0.6 * ($channel_y - $core_south)}] \
    clktrunk_rise]
lappend trunk_nets [trunk_wire $rise M7-M7]

# The rise repeater keeps its spot on the row grid. Left to the legalizer on a full channel, it went 16 um up
# and left a 44 ps edge at the end of the root's span.
proc trunk_fix_place {inst} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set fixed {}
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other isFixed] && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                lappend fixed [list [$other_box xMin] [$other_box xMax]]
            }
        }
        set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set candidate [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
            set free 1
            foreach span $fixed {
                if {[lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $candidate [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    utl::error FLW 561 "no free row sites for [$inst getName]"
}
trunk_fix_place [sta::sta_to_db_inst [get_cells -of_objects $rise]]

set root [trunk_buffer $::env(BFE_TRUNK_BUFFER) [list $rise] $port_x $core_south clktrunk_root]
lappend trunk_nets [trunk_wire $root M7-M7]

# trees behind the gates, below the register taps and below the region taps, in that order, so that each
# tree is balanced with the delay already built behind its sinks
set gated_nets {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set out [get_pins -of_objects $gate -filter "direction == output"]
    if {[llength [get_nets -quiet -of_objects $out]]} {
        lappend gated_nets [get_nets -of_objects $out]
    }
}
foreach nets [list $gated_nets $register_nets] {
    clock_tree_synthesis {*}$::env(BFE_CORE_CTS_ARGS) -clk_nets $nets
}

# deep clock gates
# A clock gate whose own tree is deeper than its region's register tree would set the depth of the whole
# region, so it gets a tap of its own beside the region's tap, fed ahead of it, and is balanced on the trunk.
# The tap stands at the region's point rather than at the gate, so that the trunk's wire ends there, and the
# gate's own wire is built below the tap like the region's trees.
proc depth_below {pin} {
    set latest -1e9
    set queue [list [output_net $pin]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
                lappend queue [output_net $load]
                continue
            }
            set latest [expr {max($latest, [get_property $load arrival_max_rise])}]
        }
    }
    expr {$latest - [get_property $pin arrival_max_rise]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {name point} $regions {
    if {![dict exists $sinks $name,gates]} {
        continue
    }
    set limit [depth_below [dict get $register_inputs $name]]
    set feed [sta::sta_to_db_net [get_nets -of_objects [dict get $tap_inputs $name]]]
    foreach pin [dict get $sinks $name,gates] {
        set depth [depth_below $pin]
        if {$depth <= $limit} {
            continue
        }
        lassign $point x y
        set input [trunk_buffer $::env(BFE_TRUNK_TAP) [list $pin] $x $y clktrunk_gate]
        set iterm [sta::sta_to_db_pin $input]
        $iterm disconnect
        $iterm connect $feed
        lappend ends [get_full_name [get_cells -of_objects $input]]
        lappend region_nets [output_net $input]
        utl::info FLW 559 "[get_full_name [get_cells -of_objects $pin]] gets a tap of its own: [format %.1f $depth] ps\
            behind it against [format %.1f $limit] ps below the $name registers' tap"
    }
}
clock_tree_synthesis {*}$::env(BFE_CORE_CTS_ARGS) -clk_nets $region_nets

# balance
# Each end of the trunk is held against the latest one: a slice by its clock pin's arrival and the insertion
# inside the slice that its slow timing view gives, a region by its latest register. An end that leads the
# latest by more than the tolerance gets padding buffers beside its tap, one a round. The latest end is taken
# before any padding, so that an end padded a little late does not move the aim of the others.
source $::env(BFE_ROOT)/flow/bfe_top/slice_view.tcl
set view [slice_view_table [slice_view_file $slice_master] max]

proc latest_below {tap slice_master view} {
    set latest -1e9
    set queue [list [output_net [get_pins $tap/A]]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match BUF* $master] || ([string match ICG* $master] && [get_property $pin name] eq "CLK")} {
                lappend queue [output_net $pin]
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$master eq $slice_master} {
                set arrival [expr {$arrival + [table_value $view [get_property $pin slew_max]]}]
            }
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return $latest
}

estimate_parasitics -placement
set arrivals [dict create]
foreach tap $ends {
    dict set arrivals $tap [latest_below $tap $slice_master $view]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set before $arrivals
set padding [dict create]
for {set round 1} {$round <= $::env(BFE_TRUNK_ROUNDS) && [dict size $arrivals]} {incr round} {
    dict for {tap arrival} $arrivals {
        if {$target - $arrival <= $::env(BFE_TRUNK_TOLERANCE)} {
            dict unset arrivals $tap
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells $tap]] getLocation] x y
        trunk_buffer $::env(BFE_TRUNK_PAD) [get_pins $tap/A] [expr {$x / $dbu}] [expr {$y / $dbu}] clktrunk_pad
        dict incr padding $tap
    }
    estimate_parasitics -placement
    dict for {tap arrival} $arrivals {
        dict set arrivals $tap [latest_below $tap $slice_master $view]
    }
}
foreach tap $ends {
    set pads [expr {[dict exists $padding $tap] ? [dict get $padding $tap] : 0}]
    utl::info FLW 557 "trunk end [format %-36s $tap] [format %6.1f [dict get $before $tap]] ps, with $pads padding\
        buffers [format %6.1f [latest_below $tap $slice_master $view]] ps"
}
utl::info FLW 558 "trunk balanced to [format %.1f $target] ps with [tcl::mathop::+ 0 {*}[dict values $padding]] padding buffers"

# Repair would otherwise put slew buffers of its own into the trunk's long wires.
set_dont_touch [get_cells clktrunk_*]
set_dont_touch $trunk_nets
