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

# earliest early and latest late arrival at the clock pins of a clock's registers and macros
proc register_arrivals {clock} {
    set earliest 1e9
    set latest -1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    list $earliest $latest
}

# The level's own arrivals are logged beside the derates, at the clock ports' slew in this session, for the
# hand-off's comparison with the view.
proc write_derated_view {library view} {
    write_timing_model -library_name $library $view
    set derates {}
    foreach clock [get_clocks *] {
        set name [get_property $clock name]
        lassign [clock_cell_derates $name] early late
        lassign [register_arrivals $name] earliest latest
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
