# The routed slice as a block for the top: a LEF abstract that closes every layer it uses, and a timing view
# of one corner, with the tree's latencies and the wires extracted from the layout.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source [file join [file dirname [info script]] view_clock_insertion.tcl]
set arrivals [write_view bfe_slice_$::env(CORNER_NAME) $::env(VIEW)]
if {[info exists ::env(DERATED_VIEW)]} {
    file copy -force $::env(VIEW) $::env(DERATED_VIEW)
    derate_clock_insertion $::env(DERATED_VIEW) $arrivals
}
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
