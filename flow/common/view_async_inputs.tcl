# Asynchronous inputs of a written timing view. The level bounds each raw reset by a maximum delay that ignores
# clock latency, but the model writer gives the port an ordinary setup arc, which credits the capture
# register's clock latency inside the level. Each such arc is moved so that at this session's slews it equals the
# bound's own requirement, the port's delay to the register plus the check. Every row takes the first row's
# values, the clock's slew at zero: the writer's steps between rows follow the credited latency, and with them
# the top's resets read 4.4 ps optimistic at SS behind the clock port's driver.

# {port maximum} of every maximum delay that ignores clock latency from a port
proc async_input_bounds {sdc_files} {
    set bounds {}
    foreach sdc $sdc_files {
        set channel [open $sdc]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} \
                $line -> maximum port]} {
                dict set bounds [string trim $port] $maximum
            }
        }
        close $channel
    }
    return $bounds
}

# the constraint that the bound puts on a port for data of one transition, or "" without such a path
proc async_input_constraint {port maximum transition} {
    set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    set slack [get_property [lindex $ends 0] slack]
    expr {$maximum - $slack - [get_property [get_ports $port] arrival_max_$transition]}
}

proc shift_setup_table {lines port transition value} {
    set output {}
    set state outside
    set shifted 0
    foreach line $lines {
        if {$state eq "outside" && [string match "*pin(\"$port\")*" $line]} {
            set state pin
        } elseif {$state ne "outside" && [regexp {^\s{4}\}} $line]} {
            set state outside
        } elseif {$state eq "pin" && [regexp {timing_type\s*:\s*(setup|recovery)_rising\s*;} $line]} {
            set state setup
        } elseif {$state eq "setup" && [regexp "^\\s*${transition}_constraint\\(" $line]} {
            set state table
            set offset ""
        } elseif {$state eq "table" && [regexp {^(.*values\(|\s*)(".*")(.*)$} $line -> head numbers tail]} {
            set rows {}
            foreach row [regexp -all -inline {"[^"]*"} $numbers] {
                set row [split [string trim $row \"] ,]
                if {$offset eq ""} {
                    set offset [expr {$value - [lindex $row 0]}]
                    set first $row
                }
                set row $first
                lappend rows "\"[join [lmap entry $row { format %.3f [expr {$entry + $offset}] }] ,]\""
            }
            set line "$head[join $rows {, }]$tail"
            if {[string match "*)*" $tail]} {
                set state setup
                incr shifted
            }
        }
        lappend output $line
    }
    if {$shifted != 1} {
        error "$port: $shifted setup tables for $transition data, not one"
    }
    puts "asynchronous input $port: $transition setup [format %.3f $value] ps at zero slews, moved by [format %.3f $offset] ps"
    return $output
}

proc bound_async_inputs {view sdc_files} {
    set bounds [async_input_bounds $sdc_files]
    if {[dict size $bounds] == 0} {
        return
    }
    set channel [open $view]
    set lines [split [read $channel] "\n"]
    close $channel
    dict for {port maximum} $bounds {
        foreach transition {rise fall} {
            set value [async_input_constraint $port $maximum $transition]
            if {$value ne ""} {
                set lines [shift_setup_table $lines $port $transition $value]
            }
        }
    }
    set channel [open $view w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}
