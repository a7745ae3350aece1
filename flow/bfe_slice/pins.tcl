# Pins by interface, as release 1.4 placed them. The issue port and the ring clock face the west strip near the inner
# end, the completion and read port faces the east near the outer end, the ring runs along the outer edge, and
# clock, reset and scan enter at the centre of the inner edge. The inner edge is south here; the south row of slices
# is mirrored in y at the top. Each pin is placed from a table of release 1.4's LEF, since the pin placer's order
# within an edge follows the netlist, and the top is built against that abstract.
set block [ord::get_db_block]
source [file join [file dirname [info script]] pin_places.tcl]

# in_lost came after release 1.4, and takes the free M4 track beside in_credit
place_pin -pin_name {in_lost} -layer M4 -location {0.0420 61.5480} -pin_size {0.0840 0.0240}

# fixed, so that the flow's own pin step leaves them
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
