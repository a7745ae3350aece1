# Pins by interface. The issue port and the ring clock face the west strip near the inner end, the completion
# and read port faces the east near the outer end, the ring runs along the outer edge, and clock, reset and scan enter at the
# centre of the inner edge. The inner edge is south here; the south row of slices is mirrored in y at the top.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# the free stretches of the west and east edges lie between the two rows of memories
set core [$block getCoreArea]
set west_low [$die yMin]
set west_high [$die yMax]
set east_low [$die yMin]
set east_high [$die yMax]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle}]
    if {[$box xMin] == [$core xMin]} {
        if {$north} { set west_high [expr {min($west_high, [$box yMin])}] } else { set west_low [expr {max($west_low, [$box yMax])}] }
    }
    if {[$box xMax] == [$core xMax]} {
        if {$north} { set east_high [expr {min($east_high, [$box yMin])}] } else { set east_low [expr {max($east_low, [$box yMax])}] }
    }
}
set west_low [expr {$west_low / $dbu + 2}]
set west_high [expr {min($west_high / $dbu - 2, $west_low + 40)}]
set east_high [expr {$east_high / $dbu - 2}]
set east_low [expr {max($east_low / $dbu + 2, $east_high - 60)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2 / $dbu}]

set_io_pin_constraint -region left:$west_low-$west_high \
    -pin_names [port_names $block {in_*}]
set_io_pin_constraint -region right:$east_low-$east_high \
    -pin_names [port_names $block {acc_*}]
set_io_pin_constraint -region top:[expr {$centre - 15}]-[expr {$centre + 15}] \
    -pin_names [port_names $block {ring_in_* ring_out_* ring_rst node_id*}]
# The ring clock enters in the middle of the west edge's free stretch, where rows reach the edge and its root
# buffer stands next to the pin. At the outer edge the memories and the pin channel, which has no rows, kept the
# root 40 um from the pin, and the port's driver gave the clock too slow an edge there.
set west_middle [expr {($west_low + $west_high) / 2}]
set_io_pin_constraint -region left:[expr {$west_middle - 1}]-[expr {$west_middle + 1}] -pin_names ring_clk
set_io_pin_constraint -region bottom:[expr {$centre - 10}]-[expr {$centre + 10}] \
    -pin_names [port_names $block {core_rst scan_*}]

# The clock pin is an M5 pin at the centre of the inner edge, where the tree starts on the clock layers. An M6
# pin there was reached through a via whose metal passed the die's edge.
set_io_pin_constraint -region bottom:[expr {$centre - 2}]-[expr {$centre + 2}] -pin_names core_clk
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# fixed, so that the flow's own pin step leaves them
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
