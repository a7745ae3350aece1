# The worst hold path behind each hold buffer of a routed level, at one mode and corner. Every endpoint's worst
# path comes from one search, and each buffer takes the endpoint with the least slack among those that it feeds.
set started [clock milliseconds]
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
if {![file readable $::env(SPEF)]} {
    error "missing parasitics $::env(SPEF)"
}
read_spef $::env(SPEF)

# A driver without parasitics is timed as if its wire were free, which a name that the SPEF spells otherwise
# would cause silently, so any such driver with a load fails the run.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads] > 0} {
        puts "FAULT no parasitics at driver $name"
        incr unannotated
    }
}
if {$unannotated > 0} {
    error "$unannotated loaded drivers have no parasitics"
}

# hold buffers of the level
set buffers {}
set list [open $::env(BUFFERS)]
foreach line [split [read $list] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] name kind
    if {$kind eq "hold"} {
        lappend buffers $name
    }
}
close $list
if {[llength $buffers] == 0} {
    error "no hold buffers in $::env(BUFFERS)"
}

# Clock arrivals are taken at the edge that the cell's clock pin acts on, so negative-edge flops and latches
# take the falling edge.
proc clock_arrival {pin early} {
    set edge rise
    if {![get_property $pin is_port]} {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(DFFL|SDFL|DLL)} $master]} {
            set edge fall
        }
    }
    get_property $pin arrival_[expr {$early ? "min" : "max"}]_$edge
}

# worst hold path of every endpoint within the bound
set bound $::env(SLACK_BOUND)
set paths [find_timing_paths -path_delay min -endpoint_path_count 1 -unique_paths_to_endpoint \
    -group_path_count 100000000 -slack_max $bound]
if {[llength $paths] == 0} {
    error "no hold path within $bound ps"
}
set worst [dict create]
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
        continue
    }
    set start [get_property $path startpoint]
    set capture_pin [get_property $path endpoint_clock_pin]
    if {$capture_pin eq "NULL" || $capture_pin eq ""} {
        error "no capture clock pin for $endpoint"
    }

    # a register starts at its clock pin, a port at its own arrival, which is the reference of its input delay
    if {[get_property $start is_port]} {
        set launch_pin $start
    } else {
        set launch_clock [get_name [get_property $path startpoint_clock]]
        set launch_pin ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            foreach clock [get_property $pin clocks] {
                if {[get_name $clock] eq $launch_clock} {
                    set launch_pin $pin
                }
            }
        }
        if {$launch_pin eq ""} {
            error "no clock pin of $launch_clock at the start [get_full_name $start]"
        }
    }
    set launch [clock_arrival $launch_pin 1]
    set capture [clock_arrival $capture_pin 0]
    # a port's late arrival holds its maximum input delay, so it has no skew
    set skew none
    if {![get_property $start is_port]} {
        set skew [format %.2f [expr {$capture - [clock_arrival $launch_pin 0]}]]
    }
    dict set worst $endpoint [list $slack [get_full_name $start] [get_full_name $launch_pin] $launch \
        [get_full_name $capture_pin] $capture $skew $path]
}

# Each buffer is traced forward through buffers, inverters and delay cells, and through at most LOGIC_LEVELS
# combinational cells, to the pins that end timing paths.
set block [ord::get_db_block]
set logic_levels $::env(LOGIC_LEVELS)
proc reached_endpoints {inst} {
    global logic_levels
    set reached [dict create]
    set seen [dict create]
    set queue [list [list [[$inst getFirstOutput] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net levels
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                dict set reached [string map {\\ ""} [$bterm getName]] $levels
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[[$load getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]} {
                # the database escapes the brackets of instance names, and the timer's names have none
                set pin [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
                if {![dict exists $reached $pin]} {
                    dict set reached $pin $levels
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend queue [list [[$load getFirstOutput] getNet] $levels]
            } elseif {$levels < $logic_levels} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$levels + 1}]]
                    }
                }
            }
        }
    }
    return $reached
}

# whether an endpoint's worst path passes through the buffer
proc on_path {path name} {
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[string range $pin 0 [expr {[string last / $pin] - 1}]] eq $name} {
            return yes
        }
    }
    return no
}

set output [open $::env(OUTPUT).tmp w]
puts $output "# generated by make buffer-breakdown from flow/common/buffer_breakdown.tcl: hold buffers of\
    [$block getName], mode $::env(SIGNOFF_MODE), corner $::env(SIGNOFF_CORNER), paths within $bound ps"
puts $output [join {buffer endpoint start slack launch_pin launch capture_pin capture capture_minus_launch late_skew \
    logic_levels on_path reached timed} "\t"]
set timed_buffers 0
foreach name $buffers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "hold buffer $name is not in the database"
    }
    set reached [reached_endpoints $inst]
    set best ""
    set timed 0
    dict for {pin levels} $reached {
        if {![dict exists $worst $pin]} {
            continue
        }
        incr timed
        set slack [lindex [dict get $worst $pin] 0]
        if {$best eq "" || $slack < $best_slack} {
            set best $pin
            set best_slack $slack
        }
    }
    # A buffer without a path within the bound keeps one of its endpoints, by which it is classed untimed.
    if {$best eq ""} {
        set first none
        set levels none
        if {[dict size $reached]} {
            set first [lindex [lsort [dict keys $reached]] 0]
            set levels [dict get $reached $first]
        }
        puts $output [join [list $name $first none none none none none none none none $levels none \
            [dict size $reached] 0] "\t"]
        continue
    }
    incr timed_buffers
    lassign [dict get $worst $best] slack start launch_pin launch capture_pin capture skew path
    puts $output [join [list $name $best $start [format %.2f $slack] $launch_pin [format %.2f $launch] $capture_pin \
        [format %.2f $capture] [format %.2f [expr {$capture - $launch}]] $skew [dict get $reached $best] \
        [on_path $path $name] [dict size $reached] $timed] "\t"]
}
close $output
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts [format "buffer breakdown %s %s: %d endpoints within %s ps, %d hold buffers, %d with a path, %.1f s" \
    $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) [dict size $worst] $bound [llength $buffers] $timed_buffers \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
