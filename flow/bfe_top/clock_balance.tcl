# Routed balance of the core clock. The trunk is balanced on the placement's wire estimates, and the routed
# trees then arrive up to 25 ps away from them, region by region. Here every group of registers on one leaf net,
# and every slice, whose earliest register leads the level's latest register by more than BFE_CLOCK_WINDOW asks
# for padding buffers, as many as keep its own latest register within the latest. Registers are taken at their
# late arrival, as the clock report takes them, but for a slice's earliest register, whose view gives only its
# early arrival.
source $::env(BFE_ROOT)/flow/bfe_top/slice_view.tcl
set slice_master bfe_slice
set window $::env(BFE_CLOCK_WINDOW)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# {earliest latest pins} of each group of sinks: the registers on one leaf net, or one slice
proc balance_groups {slice_master early_view late_view} {
    set groups [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property $cell ref_name] eq $slice_master} {
            set slew [get_property $pin slew_max]
            dict set groups [get_full_name $pin] [list [expr {$arrival + [table_value $early_view $slew]}] \
                [expr {$arrival + [table_value $late_view $slew]}] [list $pin]]
            continue
        }
        set key [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] early late pins
            dict set groups $key [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] [concat $pins [list $pin]]]
        } else {
            dict set groups $key [list $arrival $arrival [list $pin]]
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
set early_view [slice_view_table $view_file min]
set late_view [slice_view_table $view_file max]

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

set groups [balance_groups $slice_master $early_view $late_view]
lassign [balance_spread $groups] earliest latest
set floor [expr {$latest - $window}]

# padding that each clock sink asks for
set need [dict create]
dict for {key range} $groups {
    lassign $range early late pins
    set count 0
    if {$early < $floor} {
        set count [expr {max(0, min(int(ceil(($floor - $early) / $step)), int(floor(($latest - $late) / $step))))}]
    }
    foreach pin $pins {
        dict set need [get_full_name $pin] $count
    }
}

# A top register that drives an output port is padded one step more, as long as that keeps it within the latest.
# The port's budget counts from the mean arrival, which the padding of the early groups raises, and flat
# timing of the build of commit 913fb3c found these ports' hold 4.6 ps short at FF_aged without it.
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    # a slice drives output ports too (its scan outputs), and its place in the balance is its own
    if {[get_property $cell ref_name] eq $slice_master} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set name [get_full_name $pin]
        if {![dict exists $need $name]} {
            continue
        }
        if {[get_property $pin arrival_max_rise] + ([dict get $need $name] + 1) * $step <= $latest} {
            dict incr need $name
        }
    }
}

# The padding goes as high in each region's tree as every sink below it allows, so that a clock gate is padded
# with its registers and its enable keeps the time that it had.
proc balance_clock_input {cell} {
    if {[string match clktrunk_* [get_full_name $cell]] || ![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
        return ""
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} {
            return $pin
        }
    }
    return ""
}

proc balance_need {cell need_name below_name} {
    upvar $need_name need $below_name below
    set least 1000000
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set child [get_cells -of_objects $load]
        if {[balance_clock_input $child] ne ""} {
            set count [balance_need $child need below]
        } else {
            set name [get_full_name $load]
            set count [expr {[dict exists $need $name] ? [dict get $need $name] : 0}]
        }
        set least [expr {min($least, $count)}]
    }
    dict set below [get_full_name $cell] $least
    return $least
}

set ::balance_dbu $dbu
set ::balance_padded 0
set ::balance_pads 0
proc balance_pad {target count} {
    lassign [[sta::sta_to_db_pin [lindex $target 0]] getAvgXY] - x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::env(BFE_TRUNK_PAD) -load_pins $target \
            -location [list [expr {$x / $::balance_dbu}] [expr {$y / $::balance_dbu}]] -buffer_name clkbalance -net_name clkbalance
    }
    incr ::balance_padded
    incr ::balance_pads $count
}

proc balance_place {cell above below_name} {
    upvar $below_name below
    set here [dict get $below [get_full_name $cell]]
    set input [balance_clock_input $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    foreach load $loads {
        set child [get_cells -of_objects $load]
        if {[balance_clock_input $child] ne ""} {
            balance_place $child $here below
        } elseif {[dict exists $::balance_need [get_full_name $load]] && [dict get $::balance_need [get_full_name $load]] > $here} {
            balance_pad $load [expr {[dict get $::balance_need [get_full_name $load]] - $here}]
        }
    }
    if {$here > $above} {
        balance_pad $input [expr {$here - $above}]
    }
}

set ::balance_need $need
global_route -start_incremental
set below [dict create]
foreach trunk [get_cells clktrunk_*] {
    set output [get_pins -of_objects $trunk -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set child [get_cells -of_objects $load]
        if {[string match clktrunk_* [get_full_name $child]]} {
            continue
        }
        if {[balance_clock_input $child] ne ""} {
            balance_need $child need below
            balance_place $child 0 below
        } elseif {[dict exists $need [get_full_name $load]] && [dict get $need [get_full_name $load]] > 0} {
            balance_pad $load [dict get $need [get_full_name $load]]
        }
    }
}
detailed_placement
source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_balance_drc.rpt

extract_parasitics -for_timing {*}$extract
lassign [balance_spread [balance_groups $slice_master $early_view $late_view]] after_early after_late
utl::info FLW 572 "core clock from [format %.1f $earliest] to [format %.1f $latest] ps; $::balance_pads padding buffers of\
    [format %.1f $step] ps ahead of $::balance_padded clock tree cells and pins; now from [format %.1f $after_early] to [format %.1f $after_late] ps"
