# The four slices form a 2x2 block with a 12 um channel between the columns and between the rows, the north
# row upright and the south row mirrored in y, so that both rows turn their clock, scan and issue pins to the
# horizontal channel. Slice 0 sits north-west, and the numbers run round the block, as the ring and the scan
# chains do. The reach mask sits in the ingress strip against the west edge with its pins to the east, and the
# egress record in the emission strip against the east edge with its pins to the west.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc macro_by_master {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

proc place_fixed {inst x y orient core site_width row_height} {
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    # place_macro moves the block by less than a site or a row where that puts its pins on the routing tracks
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orient
    $inst setPlacementStatus FIRM
}

set slices [macro_by_master $block bfe_slice]
set reach [macro_by_master $block fakeram7_64x256]
set record [macro_by_master $block fakeram_256x64]
if {[llength $slices] != 4 || [llength $reach] != 1 || [llength $record] != 1} {
    utl::error FLW 531 "expected 4 slices, 1 reach mask and 1 egress record, found [llength $slices], [llength $reach] and [llength $record]"
}

proc snap_down {value origin step} {
    expr {$origin + (($value - $origin) / $step) * $step}
}

# the channels stay at most 12 um wide after snapping to the sites and rows
set side [[[lindex $slices 0] getMaster] getWidth]
set channel [expr {round(12.0 * $dbu)}]
set west [snap_down [expr {[$die xMin] + round(70.0 * $dbu)}] [$core xMin] $site_width]
set east [snap_down [expr {$west + $side + $channel}] [$core xMin] $site_width]
set south [snap_down [expr {([$die yMin] + [$die yMax] - 2 * $side - $channel) / 2}] [$core yMin] $row_height]
set north [snap_down [expr {$south + $side + $channel}] [$core yMin] $row_height]
set columns [list $west $east]
set rows [list $north $south]

# north-west, north-east, south-east, south-west
foreach inst $slices column {0 1 1 0} row {0 0 1 1} {
    place_fixed $inst [lindex $columns $column] [lindex $rows $row] [expr {$row == 0 ? "R0" : "MX"}] \
        $core $site_width $row_height
}

# place_macro may move a column by part of a site onto the tracks, which can widen the channel past 12 um:
# the east column then starts one site further west
proc channel_x {slices side} {
    expr {[lindex [[lindex $slices 1] getLocation] 0] - [lindex [[lindex $slices 0] getLocation] 0] - $side}
}
if {[channel_x $slices $side] > $channel} {
    set east [expr {$east - $site_width}]
    foreach inst [lrange $slices 1 2] row {0 1} {
        $inst setPlacementStatus PLACED
        place_fixed $inst $east [lindex $rows $row] [expr {$row == 0 ? "R0" : "MX"}] $core $site_width $row_height
    }
}
if {[channel_x $slices $side] > $channel} {
    utl::error FLW 532 "the vertical channel is [expr {[channel_x $slices $side] / double($dbu)}] um wide"
}
set west [lindex [[lindex $slices 0] getLocation] 0]
set east [lindex [[lindex $slices 1] getLocation] 0]

# the memories take the north ends of their strips and leave the middle of the west and east edges to the ports
set reach_master [[lindex $reach 0] getMaster]
place_fixed [lindex $reach 0] [$core xMin] [expr {[$core yMax] - [$reach_master getHeight]}] MY \
    $core $site_width $row_height
set record_master [[lindex $record 0] getMaster]
place_fixed [lindex $record 0] [expr {[$core xMax] - [$record_master getWidth]}] \
    [expr {[$core yMax] - [$record_master getHeight]}] R0 $core $site_width $row_height

# The rows are cut 2.16 um round every macro (MACRO_ROWS_HALO_X), which keeps the cells off the memories'
# pin edges and the slices' pins; the halos say so to the placer.
foreach inst [concat $slices $reach $record] {
    set_macro_halo -macro_name [$inst getName] -halo {2.16 1.08}
}

# The channels between the slices are soft blockages: global placement leaves them to the wires, and repair
# may still put its buffers there.
set channel_boxes [list \
    [list [expr {$west + $side}] $south $east [expr {$north + $side}]] \
    [list $west [expr {$south + $side}] [expr {$east + $side}] $north]]
foreach box $channel_boxes {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}
