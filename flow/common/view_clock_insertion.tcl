# The clock insertion of a written timing view with the level's derates in it. The model writer leaves every
# derate out of the clock tree tables, which give the earliest sink's early arrival (min_clock_tree_path) and the
# latest sink's late arrival (max_clock_tree_path), and a parent's derates do not reach them. Each table is
# therefore scaled by the ratio of the level's own arrival with its derates to the one without, both taken in
# this session at the table's first slew. One ratio serves the whole table: the level's arrivals at the other
# slews, which are logged for the hand-off's check, agree with the scaled entries to about 0.1 ps.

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
proc sink_arrivals {clock blocks} {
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

proc env_list {name} {
    expr {[info exists ::env($name)] ? $::env($name) : {}}
}

# {{slew earliest latest} ...} of a clock at each of the given slews of its source port. The port's own slews are
# put back afterwards. A driving cell on the port would hide set_input_transition, so the slew is read back.
proc slew_arrivals {clock blocks slews} {
    set port [get_property [get_clocks $clock] sources]
    set edges {slew_min_rise slew_max_rise slew_min_fall slew_max_fall}
    set before [lmap edge $edges { get_property $port $edge }]
    set arrivals {}
    foreach slew $slews {
        set_input_transition $slew $port
        set actual [get_property $port slew_max_rise]
        if {abs($actual - $slew) > 0.001} {
            error "the slew at [get_full_name $port] is $actual ps where $slew ps was set"
        }
        lappend arrivals [list $slew {*}[sink_arrivals $clock $blocks]]
    }
    foreach edge $edges slew $before {
        lassign [split $edge _] - limit transition
        set_input_transition -$limit -$transition $slew $port
    }
    return $arrivals
}

# slews of each clock port's min and max rising tables in a written view
proc view_slews {view} {
    set tables [block_insertion [list $view]]
    set slews {}
    foreach clock [get_clocks *] {
        set port [get_full_name [get_property $clock sources]]
        set values {}
        dict for {cell pins} $tables {
            foreach kind {min max} {
                if {[dict exists $pins $port $kind]} {
                    lappend values {*}[lindex [dict get $pins $port $kind] 0]
                }
            }
        }
        if {![llength $values]} {
            error "$view: no clock insertion table for $port"
        }
        dict set slews [get_property $clock name] [lsort -real -unique $values]
    }
    return $slews
}

# The view as written, kept for a parent's own view, and {clock {{slew earliest latest} ...}} with the derates at
# each slew of the clock's tables. A level with hard blocks is written with their raw views, whose insertion then
# takes the level's derates with the rest, while their derated views give the blocks' insertion here.
proc write_view {library view} {
    write_timing_model -library_name $library $view
    if {[info exists ::env(RAW_VIEW)]} {
        file copy -force $view $::env(RAW_VIEW)
    }
    set blocks [block_insertion [env_list BLOCK_VIEWS]]
    set arrivals {}
    dict for {clock slews} [view_slews $view] {
        dict set arrivals $clock [slew_arrivals $clock $blocks $slews]
    }
    return $arrivals
}

# The derates are taken off the session for the arrivals without them, so this comes last.
proc derate_clock_insertion {view arrivals} {
    unset_timing_derate
    set blocks [block_insertion [env_list BLOCK_RAW_VIEWS]]
    set factors {}
    dict for {clock derated} $arrivals {
        set plain [slew_arrivals $clock $blocks [lmap arrival $derated { lindex $arrival 0 }]]
        foreach arrival $derated plain_arrival $plain {
            lassign $arrival slew earliest latest
            lassign $plain_arrival - plain_earliest plain_latest
            puts "clock insertion $clock at slew [format %.3f $slew] ps: sinks from [format %.3f $earliest] to\
                [format %.3f $latest] ps, from [format %.3f $plain_earliest] to [format %.3f $plain_latest] ps without\
                the derates"
        }
        lassign [lindex $derated 0] - earliest latest
        lassign [lindex $plain 0] - plain_earliest plain_latest
        set port [get_full_name [get_property [get_clocks $clock] sources]]
        dict set factors $port [dict create min [expr {$earliest / $plain_earliest}] max [expr {$latest / $plain_latest}]]
    }
    scale_clock_insertion $view $factors
}

# each clock pin's tables scaled by its factors, min and max
proc scale_clock_insertion {view factors} {
    set channel [open $view]
    set lines [split [read $channel] "\n"]
    close $channel
    set scaled {}
    set pin ""
    set factor ""
    set output {}
    foreach line $lines {
        if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
            set factor ""
        } elseif {[regexp {^\s*(timing|bus|internal_power|cell)\s*\(} $line]} {
            set factor ""
        } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> kind]} {
            if {![dict exists $factors $pin]} {
                error "$view: clock insertion of $pin, which no clock enters by"
            }
            set factor [dict get $factors $pin $kind]
            dict incr scaled $pin
        } elseif {$factor ne "" && [regexp {^(.*values\(|\s*)(".*")(.*)$} $line -> head numbers tail]} {
            set values {}
            foreach row [regexp -all -inline {"[^"]*"} $numbers] {
                set row [lmap value [split [string trim $row \"] ,] {format %.3f [expr {$value * $factor}]}]
                lappend values "\"[join $row ,]\""
            }
            set line "$head[join $values {, }]$tail"
        }
        lappend output $line
    }
    foreach port [dict keys $factors] {
        if {![dict exists $scaled $port]} {
            error "$view: no clock insertion table for $port"
        }
    }
    set channel [open $view w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
}
