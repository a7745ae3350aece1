source [file join [file dirname [info script]] eco_procedures.tcl]

eco_load $::env(ECO_DATABASE)
set block [ord::get_db_block]
estimate_parasitics -global_routing
eco_read_constraints

# detailed route
# The router loads the wires of the release and routes the nets that have none, but it may move neighbours to
# make way.
source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# clock nets of the change
# As in the flow's own routed repair, a clock net of the change whose edge at a pin is slower than nine tenths of
# the limit on extracted wires gets a repeater like its driver halfway along, which carries that pin alone.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set dbu [$block getDbUnitsPerMicron]
set repeaters {}
foreach net [dict keys [eco_clock_nets]] {
    if {[eco_kind $net] eq ""} {
        continue
    }
    set driver [scan_driver $net]
    lassign [$driver getAvgXY] - x0 y0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[get_property [sta::db_to_sta_pin $iterm] slew_max] > 0.9 * $::env(BFE_CLOCK_SLEW)} {
            lassign [$iterm getAvgXY] - x1 y1
            lappend repeaters [list [sta::db_to_sta_pin $iterm] [[$driver getInst] getMaster] \
                [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        }
    }
}
if {[llength $repeaters]} {
    set start_nets [eco_nets]
    global_route -start_incremental
    foreach entry $repeaters {
        lassign $entry pin master x y
        set repeater [insert_buffer -buffer_cell [$master getName] -load_pins $pin -location [list $x $y] \
            -buffer_name eco1_clock_repeat -net_name eco1_clock_repeat]
        eco_set_kind [sta::sta_to_db_inst $repeater] clock
    }
    eco_legalize
    foreach net [eco_tag_nets $start_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "clock repeaters: [llength $repeaters]"

# routed repair
# A round repairs what still fails on extracted wires among the paths of the change, with the release held as
# in the place stage, and routes what the round changed. Functional paths come first with scan held off.
set extract [list -ext_model_file $::env(RCX_RULES)]

# A round that changes nothing ends the repair, as for limits that no new cell can mend.
for {set round 1} {$round <= 3} {incr round} {
    set start_cells [eco_cells]
    set start_nets [eco_nets]
    extract_parasitics -for_timing {*}$extract
    if {![eco_failing [eco_endpoints]]} {
        break
    }
    global_route -start_incremental
    eco_repair $start_cells
    if {[eco_cells] eq $start_cells} {
        global_route -end_incremental
        puts "routed repair round $round changed nothing"
        break
    }
    foreach net [eco_tag_nets $start_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

set drc [open $::env(ECO_REPORTS)/eco_route_drc.rpt]
puts "DRC violations after detailed route: [regexp -all -line {^violation type} [read $drc]]"
close $drc
puts "antenna violations: [check_antennas]"

# Cells that repairs added take the change's prefix, so that the frozen checks can name them by pattern.
foreach inst [$block getInsts] {
    if {[eco_kind $inst] ni {"" logic flop} && ![string match eco1_* [$inst getName]]} {
        $inst rename eco1_[$inst getName]
    }
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# database, constraints, layout and netlist
write_db $::env(ROUTE_DATABASE)
write_sdc $::env(ROUTE_SDC)
write_def $::env(ROUTE_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(ROUTE_NETLIST)

# nets rerouted
# The wiring of each net in a DEF, as a sorted list of its segments, so that the order in which a writer lists
# them does not count.
proc eco_def_wiring {file} {
    set wiring {}
    set channel [open $file]
    while {[gets $channel line] >= 0 && ![string match "NETS *" $line]} {}
    while {[gets $channel line] >= 0 && ![string match "END NETS*" $line]} {
        set line [string trim $line]
        if {[string match "- *" $line]} {
            set name [lindex [split $line] 1]
            set segments {}
            set routed 0
        }
        if {[regsub {^\+ (ROUTED|FIXED|COVER) } $line {} line] || [regsub {^NEW } $line {} line]} {
            set routed 1
        }
        set last [string match "*;" $line]
        if {$routed} {
            lappend segments [string trimright $line " ;"]
        }
        if {$last} {
            dict set wiring $name [lsort $segments]
        }
    }
    close $channel
    return $wiring
}

set release [eco_def_wiring $::env(RELEASE_DEF)]
set routed [eco_def_wiring $::env(ROUTE_DEF)]
set rerouted {}
dict for {name segments} $routed {
    if {![dict exists $release $name] || [dict get $release $name] ne $segments} {
        lappend rerouted $name
    }
}
set gone [llength [lmap name [dict keys $release] { if {[dict exists $routed $name]} continue; set name }]]
# A net that the change did not touch counts as a neighbour where its wire's box comes within 2 um of the wire
# of a net of the change.
proc eco_wire_box {net} {
    set box [[$net getWire] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set change_boxes {}
foreach net [$block getNets] {
    if {[eco_kind $net] ne "" && [$net getWire] ne "NULL"} {
        lappend change_boxes [eco_wire_box $net]
    }
}
set untouched 0
set neighbours 0
foreach name $rerouted {
    set net [$block findNet $name]
    set kind [eco_kind $net]
    if {$kind eq ""} {
        incr untouched
        set kind "untouched, far from the change"
        lassign [eco_wire_box $net] x0 y0 x1 y1
        foreach box $change_boxes {
            lassign $box a0 b0 a1 b1
            if {$a0 - $halo <= $x1 && $x0 <= $a1 + $halo && $b0 - $halo <= $y1 && $y0 <= $b1 + $halo} {
                set kind "untouched, neighbour of the change"
                incr neighbours
                break
            }
        }
    }
    puts "rerouted $name: $kind"
}
puts "nets rerouted: [llength $rerouted], of which $untouched not touched by the change ($neighbours of them\
    neighbours of changed nets); $gone nets of the release removed"

# cells of the change
puts "cells added by kind: [eco_count_kinds]"
puts "cells removed: [[odb::dbStringProperty_find $block eco_removed] getValue]"

extract_parasitics -for_timing {*}$extract
eco_report_timing "detailed route" [eco_endpoints]
