# Pins by interface, as release 1.4 placed them. The issue port and the ring clock face the west strip near the inner
# end, the completion and read port faces the east near the outer end, the ring runs along the outer edge, and
# clock, reset and scan enter at the centre of the inner edge. The inner edge is south here; the south row of slices
# is mirrored in y at the top. Each pin is placed from a table of release 1.4's LEF, since the pin placer's order
# within an edge follows the netlist, and the top is built against that abstract.
set block [ord::get_db_block]
source [file join [file dirname [info script]] pin_places.tcl]

# fixed, so that the flow's own pin step leaves them
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
