# Pins by interface: the parser on the west edge, the replicas on the east, the ring on the north, and clock,
# core reset and scan at the south end of the vertical channel between the slices. The memories stand against
# the west and east edges, so the pins keep clear of them.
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

set excluded {}
set channel {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set low [expr {[$box yMin] / $dbu - 5}]
    set high [expr {[$box yMax] / $dbu + 5}]
    if {[$master getName] eq "fakeram7_64x256"} {
        lappend excluded -exclude left:$low-$high
    }
    if {[$master getName] eq "fakeram_256x64"} {
        lappend excluded -exclude right:$low-$high
    }
    if {[$master getName] eq "bfe_slice"} {
        lappend channel [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
    }
}
set channel [lsort -unique -real $channel]
set centre [expr {([lindex $channel 1] + [lindex $channel 2]) / 2}]

# The parser and replica ports take the middle of their edges, next to the horizontal channel that carries the
# issue traffic, which keeps the port registers and the replica queue together.
set middle [expr {([$die yMin] + [$die yMax]) / 2 / $dbu}]
set_io_pin_constraint -region left:[expr {$middle - 100}]-[expr {$middle + 100}] -pin_names [port_names $block {pr_*}]
set_io_pin_constraint -region right:[expr {$middle - 80}]-[expr {$middle + 80}] -pin_names [port_names $block {rp_*}]
set_io_pin_constraint -region top:* -pin_names [port_names $block {ring_*}]
set_io_pin_constraint -region bottom:[expr {$centre - 20}]-[expr {$centre + 20}] \
    -pin_names [port_names $block {core_rst_n scan_*}]

# the clock enters on M7, on which it rises through the vertical channel, so that no clock net above the leaves
# touches M5
place_pin -pin_name core_clk -layer M7 -location [list $centre [expr {[$die yMin] / $dbu}]] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 5 {*}$excluded

# fixed, so that the flow's own pin step leaves them
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
