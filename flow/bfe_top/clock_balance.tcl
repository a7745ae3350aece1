# Routed balance of the core clock. The trunk is balanced on the placement's wire estimates, and the routed
# trees then arrive up to 25 ps away from them, region by region. Here every group of registers on one leaf
# driver, and every slice, whose earliest register leads the level's latest register by more than
# BFE_CLOCK_WINDOW gets padding buffers ahead of it, as many as keep its own latest register within the latest.
# Registers are taken at their late arrival, as the clock report takes them.
source $::env(BFE_ROOT)/flow/bfe_top/slice_view.tcl
set slice_master bfe_slice
set window $::env(BFE_CLOCK_WINDOW)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# {earliest latest pins anchor} of each group: the padding goes ahead of the anchor pin, or ahead of the group's
# own pins where the anchor is empty
proc balance_groups {slice_master early_view late_view derate} {
    set sinks [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    set groups [dict create]
    dict for {name pin} $sinks {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property $cell ref_name] eq $slice_master} {
            set slew [get_property $pin slew_max]
            dict set groups $name [list [expr {$arrival + $derate * [view_insertion $slew $early_view]}] \
                [expr {$arrival + $derate * [view_insertion $slew $late_view]}] [list $pin] ""]
            continue
        }

        # a leaf buffer that drives only registers is padded at its input, the registers of any other driver at
        # their own pins
        set net [get_nets -of_objects $pin]
        set driver_cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set anchor [get_pins -of_objects $driver_cell -filter "direction == input"]
        if {![string match BUF* [get_property $driver_cell ref_name]]} {
            set anchor ""
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {![dict exists $sinks [get_full_name $load]]} {
                set anchor ""
            }
        }
        set key [get_full_name $net]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] early late pins
            dict set groups $key [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] [concat $pins [list $pin]] $anchor]
        } else {
            dict set groups $key [list $arrival $arrival [list $pin] $anchor]
        }
    }
    return $groups
}

proc balance_spread {groups} {
    set early 1e9
    set late -1e9
    dict for {key range} $groups {
        set early [expr {min($early, [lindex $range 0])}]
        set late [expr {max($late, [lindex $range 1])}]
    }
    list $early $late
}

extract_parasitics -for_timing {*}$extract
set view_file [slice_view_file $slice_master]
set early_view [slice_view_table $view_file min_clock_tree_path]
set late_view [slice_view_table $view_file max_clock_tree_path]
set derate [late_derate [get_cells clktrunk_root*]]

# the padding buffer's own step, read off the trunk's pads
set steps {}
foreach pad [get_cells clktrunk_pad*] {
    lappend steps [expr {[get_property [get_pins -of_objects $pad -filter "direction == output"] arrival_max_rise] -
        [get_property [get_pins -of_objects $pad -filter "direction == input"] arrival_max_rise]}]
}
if {![llength $steps]} {
    utl::error FLW 571 "no trunk padding buffer to measure the padding step on"
}
set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]

set groups [balance_groups $slice_master $early_view $late_view $derate]
lassign [balance_spread $groups] earliest latest
set floor [expr {$latest - $window}]
set padded 0
set pads 0
global_route -start_incremental
dict for {key range} $groups {
    lassign $range early late pins anchor
    if {$early >= $floor} {
        continue
    }
    set count [expr {min(int(ceil(($floor - $early) / $step)), int(floor(($latest - $late) / $step)))}]
    if {$count <= 0} {
        continue
    }
    set target [expr {$anchor eq "" ? $pins : $anchor}]
    lassign [[sta::sta_to_db_pin [lindex $target 0]] getAvgXY] - x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::env(BFE_TRUNK_PAD) -load_pins $target -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name clkbalance -net_name clkbalance
    }
    incr padded
    incr pads $count
}
detailed_placement
source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_balance_drc.rpt

extract_parasitics -for_timing {*}$extract
lassign [balance_spread [balance_groups $slice_master $early_view $late_view $derate]] after_early after_late
utl::info FLW 572 "core clock from [format %.1f $earliest] to [format %.1f $latest] ps; $pads padding buffers of\
    [format %.1f $step] ps ahead of $padded groups; now from [format %.1f $after_early] to [format %.1f $after_late] ps"
