# The clock insertion of a written timing view with the corner's derates in it. The model writer leaves every
# derate out of the clock tree tables, which give the earliest register's early arrival (min_clock_tree_path)
# and the latest register's late arrival (max_clock_tree_path), and a parent's derates do not reach them. The
# view therefore carries the cell derates itself, early on the min table and late on the max table.

# {early late} derate on cells, as the ratio of a clock buffer's arrival step to its arc's own delay
proc clock_cell_derates {clock} {
    foreach load [get_pins -of_objects [get_nets -of_objects [get_ports [get_property [get_clocks $clock] sources]]] \
        -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1 || [catch {get_timing_edges -from $load -to $output} edges] || [llength $edges] == 0} {
            continue
        }
        set edge [lindex $edges 0]
        if {[get_property $edge delay_min_rise] > 0 && [get_property $edge delay_max_rise] > 0} {
            return [list \
                [expr {([get_property $output arrival_min_rise] - [get_property $load arrival_min_rise]) / [get_property $edge delay_min_rise]}] \
                [expr {([get_property $output arrival_max_rise] - [get_property $load arrival_max_rise]) / [get_property $edge delay_max_rise]}]]
        }
    }
    error "no clock buffer behind the port of $clock to read the derates from"
}

proc scale_clock_insertion {view early late} {
    set channel [open $view]
    set lines [split [read $channel] "\n"]
    close $channel
    set scaled 0
    set inside 0
    set output {}
    foreach line $lines {
        if {[regexp {^\s*(timing|pin|bus|internal_power|cell)\s*\(} $line]} {
            set inside 0
        } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> kind]} {
            set inside 1
            set factor [expr {$kind eq "min" ? $early : $late}]
            incr scaled
        } elseif {$inside && [regexp {^(.*values\(|\s*)(".*")(.*)$} $line -> head numbers tail]} {
            set values {}
            foreach row [regexp -all -inline {"[^"]*"} $numbers] {
                set row [lmap value [split [string trim $row \"] ,] {format %.3f [expr {$value * $factor}]}]
                lappend values "\"[join $row ,]\""
            }
            set line "$head[join $values {, }]$tail"
        }
        lappend output $line
    }
    if {$scaled == 0} {
        error "no clock insertion table in $view"
    }
    set channel [open $view w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    return $scaled
}

# {slews delays} of the rising insertion tables of each hard block's clock pins, by cell, pin and kind (min or
# max), from the block views read in this session
proc block_insertion {files} {
    set tables {}
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp {cell\s*\("([^"]+)"\)} $text -> cell]} {
            error "no cell in $file"
        }
        foreach {match pin} [regexp -all -inline {pin\("([^"]+)"\)} $text] {
            set start [string first $match $text]
            set end [string first "\n    pin(" $text [expr {$start + 1}]]
            set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
            foreach kind {min max} {
                set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
                if {![regexp $pattern $body -> template delays]} {
                    continue
                }
                set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)[^\}]*index_1\("([^"]*)"\)}]
                if {![regexp $pattern $text -> slews]} {
                    error "no table template $template in $file"
                }
                dict set tables $cell $pin $kind [list [split $slews ,] [split $delays ,]]
            }
        }
    }
    return $tables
}

proc table_value {table slew} {
    lassign $table slews delays
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set share [expr {max(0.0, min(1.0, ($slew - $low) / ([lindex $slews $i] - $low)))}]
    set first [lindex $delays [expr {$i - 1}]]
    expr {$first + $share * ([lindex $delays $i] - $first)}
}

# Earliest early and latest late arrival at the clock's sinks: the registers' and macros' clock pins, and the
# registers inside hard blocks, each at its block pin's arrival and the block view's insertion.
proc register_arrivals {clock blocks} {
    set earliest 1e9
    set latest -1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock ni [lmap object [get_property $pin clocks] { get_property $object name }]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set name [get_property $pin lib_pin_name]
        if {[dict exists $blocks $cell $name]} {
            set early [expr {$early + [table_value [dict get $blocks $cell $name min] [get_property $pin slew_min]]}]
            set late [expr {$late + [table_value [dict get $blocks $cell $name max] [get_property $pin slew_max]]}]
        }
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    list $earliest $latest
}

# The level's own arrivals are logged beside the derates, at the clock ports' slew in this session, for the
# hand-off's comparison with the view. A level with hard blocks is written with their raw views, whose insertion
# then takes the level's derates with the rest; their derated views give the blocks' insertion here.
proc write_derated_view {library view} {
    write_timing_model -library_name $library $view
    if {[info exists ::env(RAW_VIEW)]} {
        file copy -force $view $::env(RAW_VIEW)
    }
    set blocks [block_insertion [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}]]
    set derates {}
    foreach clock [get_clocks *] {
        set name [get_property $clock name]
        lassign [clock_cell_derates $name] early late
        lassign [register_arrivals $name $blocks] earliest latest
        lappend derates [format "%.4f %.4f" $early $late]
        puts "clock insertion $name: derates [format %.4f $early] [format %.4f $late], registers from\
            [format %.3f $earliest] to [format %.3f $latest] ps"
    }
    # every clock's cells carry the level's one pair of derates
    if {[llength [lsort -unique $derates]] != 1} {
        error "the clocks' cell derates differ: $derates"
    }
    lassign [lindex $derates 0] early late
    scale_clock_insertion $view $early $late
}
