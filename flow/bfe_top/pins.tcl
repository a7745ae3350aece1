# Pins by interface, as release 1.4 placed them: the parser on the west edge, the replicas on the east, the ring on
# the north, and clock, core reset and scan at the south end of the vertical channel between the slices, with the
# clock on M7, on which it rises through the channel. Each pin is placed from a table of release 1.4's LEF, since the
# pin placer's order within an edge follows the netlist, and integration holds that abstract.
set block [ord::get_db_block]
source [file join [file dirname [info script]] pin_places.tcl]

# fixed, so that the flow's own pin step leaves them
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
