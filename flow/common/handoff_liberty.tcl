# A level's timing view at one corner, with the tree's latencies and the hand-off parasitics, from the
# stand-alone constraints without the port drivers, since a view would count the driver's delay into every
# arc from a pin.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
read_spef $::env(SPEF)
source [file join [file dirname [info script]] view_clock_insertion.tcl]
write_derated_view $::env(LIBRARY) $::env(VIEW)
source [file join [file dirname [info script]] view_async_inputs.tcl]
bound_async_inputs $::env(VIEW) $::env(SDC)
