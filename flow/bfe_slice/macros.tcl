# Two rows of memories along the north and south edges of the core, leaving the band between them to the lanes,
# arbiter and crossbar. Each row holds two facing pairs of bit-index banks at the west and two of accumulator
# banks at the east, with a free channel at the centre for the clock, scan and ring pins. The memories have all
# their pins on one edge, so the west macro of a pair is mirrored and the two share one pin channel. Each memory
# is turned so that the end of that edge with the clock pins faces the band, where the clock buffers stand.
set block [ord::get_db_block]
set core [$block getCoreArea]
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

set bit_banks [macro_by_master $block fakeram7_256x34]
set acc_banks [macro_by_master $block fakeregfile_64x64]
if {[llength $bit_banks] != 8 || [llength $acc_banks] != 8} {
    utl::error FLW 521 "expected 8 bit-index and 8 accumulator banks, found [llength $bit_banks] and [llength $acc_banks]"
}

# Channel widths in um: a pair of accumulator banks brings 412 signals and a pair of bit-index banks 158. The
# wires leave a channel on M5 and M6 over the memories as well.
set bit_channel 5.4
set acc_channel 9.0
set centre_channel 8.0
# each pair is followed by this gap, so that the edge metal of abutting memories keeps its spacing
set pair_gap 0.864

set bit_width [[[lindex $bit_banks 0] getMaster] getWidth]
set acc_width [[[lindex $acc_banks 0] getMaster] getWidth]
set core_width [expr {[$core dx]}]
set pairs_width [expr {4 * $bit_width + 4 * $acc_width + round((2 * $bit_channel + 2 * $acc_channel + $centre_channel + 4 * $pair_gap) * $dbu)}]
set spare [expr {$core_width - $pairs_width}]
if {$spare < 0} {
    utl::error FLW 522 "the memory rows need [expr {$pairs_width / double($dbu)}] um of the core's [expr {$core_width / double($dbu)}] um"
}

# the rest of the width goes to the centre channel, less what snapping to the sites may add
set centre_width [expr {round($centre_channel * $dbu) + $spare - 8 * $site_width}]

# a row from west to east: bit-index pair, bit-index pair, centre channel, accumulator pair, accumulator pair
set ::pair_gap $pair_gap
proc place_row {block core macros channels centre_after centre_width north site_width row_height dbu} {
    set x [$core xMin]
    set placed {}
    set index 0
    foreach {west east} $macros channel $channels {
        foreach inst [list $west $east] side {west east} {
            set master [$inst getMaster]
            if {$north} {
                set y [expr {[$core yMax] - [$master getHeight]}]
                set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
                set orient [expr {$side eq "west" ? "R180" : "MX"}]
            } else {
                set y [$core yMin]
                set orient [expr {$side eq "west" ? "MY" : "R0"}]
            }
            set x [expr {[$core xMin] + (($x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
            # place_macro moves the memory by less than a row where that puts its pins on the routing tracks
            place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] \
                [expr {$y / double($dbu)}]] -orientation $orient
            set x [lindex [$inst getLocation] 0]
            $inst setPlacementStatus FIRM
            lappend placed $inst
            set x [expr {$x + [$master getWidth]}]
            if {$side eq "west"} {
                set x [expr {$x + round($channel * $dbu)}]
            } else {
                set x [expr {$x + round($::pair_gap * $dbu)}]
            }
        }
        incr index
        if {$index == $centre_after} {
            set x [expr {$x + $centre_width}]
        }
    }
    return $placed
}

set north_macros [concat [lrange $bit_banks 0 3] [lrange $acc_banks 0 3]]
set south_macros [concat [lrange $bit_banks 4 7] [lrange $acc_banks 4 7]]
set channels [list $bit_channel $bit_channel $acc_channel $acc_channel]
set placed [concat \
    [place_row $block $core $north_macros $channels 2 $centre_width 1 $site_width $row_height $dbu] \
    [place_row $block $core $south_macros $channels 2 $centre_width 0 $site_width $row_height $dbu]]

# Each pair, with its channel, is a hard blockage reaching the core edge, and its band side carries the halo.
# Cells then stay out of the pin channels, where rows beside the macros would be too short for taps.
set halo 1.08
foreach {west east} $placed {
    set box_west [$west getBBox]
    set box_east [$east getBBox]
    set x0 [$box_west xMin]
    set x1 [$box_east xMax]
    set y0 [expr {min([$box_west yMin], [$box_east yMin])}]
    set y1 [expr {max([$box_west yMax], [$box_east yMax])}]
    set margin [expr {round($halo * $dbu)}]
    if {$y0 - [$core yMin] < [$core yMax] - $y1} {
        # a south pair: the blockage reaches down to the core edge
        set y0 [$core yMin]
        set y1 [expr {$y1 + $margin}]
    } else {
        set y0 [expr {$y0 - $margin}]
        set y1 [$core yMax]
    }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    foreach inst [list $west $east] {
        set_macro_halo -macro_name [$inst getName] -halo [list 0 $halo 0 $halo]
    }
}
