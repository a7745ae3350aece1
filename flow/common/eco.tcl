# The last violations, repaired on the routed layout with extracted wires before the fill cells go in. Each
# round resizes or adds cells, places them, reroutes what they touch and extracts again, and a round that
# loses is undone. Functional paths are repaired with scan held off, and then the shift paths, which the
# flow's constraints time at the functional clock and so more strictly than sign-off does.
source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set extract [list -ext_model_file $::env(RCX_RULES)]

foreach {scan what} {0 functional 1 shift} {
    set_case_analysis $scan [get_ports scan_en]
    utl::info FLW 520 "routed repair of the $what paths"
    repair_routed_timing -setup_margin $::env(BFE_SETUP_MARGIN) -hold_margin $::env(BFE_HOLD_MARGIN) \
        -extract_args $extract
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
