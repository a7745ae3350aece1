# The placed slice as a block for the top: a LEF abstract that closes every layer it uses, and a timing view
# of one corner.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name bfe_slice_$::env(CORNER_NAME) $::env(VIEW)
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
