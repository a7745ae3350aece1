# Worst paths of a level at one corner. Before the tree the clocks are ideal and the wires are estimated from
# placement; with CLOCKS=propagated the tree's latencies count, and with RCX_RULES the wires are extracted
# from the routed layout.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
if {[info exists ::env(CLOCKS)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
}
if {[info exists ::env(CLOCKS)]} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(RCX_RULES)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}

puts "worst setup"
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
