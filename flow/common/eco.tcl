# The last violations, repaired on the routed layout with extracted wires before the fill cells go in. Each
# round resizes or adds cells, places them, reroutes what they touch and extracts again, and a round that
# loses is undone. Functional paths are repaired with scan held off, and then the shift paths, which the
# flow's constraints time at the functional clock and so more strictly than sign-off does.
source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set extract [list -ext_model_file $::env(RCX_RULES)]

# A clock net whose wire leaves an edge at a tree cell slower than the clock's limit gets a repeater halfway along
# it. The ring tree, built again on its own, left a 121 um net with one load at 56 ps.
extract_parasitics -for_timing {*}$extract
set repeaters {}
foreach pin [get_pins clkbuf*/A] {
    if {[get_property $pin slew_max] <= 0.9 * $::env(BFE_CLOCK_SLEW)} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x0 y0
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend repeaters [list $pin [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}
if {[llength $repeaters]} {
    global_route -start_incremental
    foreach entry $repeaters {
        lassign $entry pin x y
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
            -buffer_name clkrepeat -net_name clkrepeat
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
    source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
}
utl::info FLW 522 "[llength $repeaters] clock nets got a repeater"

if {[info exists ::env(BFE_CLOCK_BALANCE_TCL)]} {
    source $::env(BFE_CLOCK_BALANCE_TCL)
}

foreach {scan what} {0 functional 1 shift} {
    set_case_analysis $scan [get_ports scan_en]
    utl::info FLW 520 "routed repair of the $what paths"
    repair_routed_timing -setup_margin $::env(BFE_SETUP_MARGIN) -hold_margin $::env(BFE_HOLD_MARGIN) \
        -hold_args $::env(BFE_HOLD_REPAIR_ARGS) -extract_args $extract
    report_worst_slack -max
    report_worst_slack -min
}
unset_case_analysis [get_ports scan_en]

# A net that carries a port's name but not the port's signal, left where repair put a buffer between a port's
# driver and the port, is renamed: the netlist writer would merge it with the port, and give the port two drivers
# and a loop through the buffer.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set port [[ord::get_db_block] findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename "[$net getName]_inner"
        incr renamed
    }
}
utl::info FLW 521 "$renamed nets renamed that carried a port's name"
