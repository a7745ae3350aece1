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
source [file join [file dirname [info script]] view_async_inputs.tcl]
set arrivals [write_view $::env(LIBRARY) $::env(VIEW)]
bound_async_inputs $::env(VIEW) $::env(SDC)
derate_clock_insertion $::env(VIEW) $arrivals
