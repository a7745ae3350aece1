# The SDC runs in a child interpreter, in which an object query returns its own text and any other command
# that Tcl lacks is written out with its arguments resolved. A port delay counts from the reference pin that
# the table names for its clock, and the comment lines above each written command come along.
set mark \x01
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_clocks all_registers current_design}
set drop [expr {[info exists ::env(DROP)] ? $::env(DROP) : {}}]
set keep [expr {[info exists ::env(KEEP)] ? $::env(KEEP) : {}}]

set references {}
set table [open $::env(REFERENCES)]
foreach line [split [read $table] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 2} {
        dict set references {*}$fields
    }
}
close $table

set file [open $::env(MASTERS)]
set masters [split [string trim [read $file]] \n]
close $file

set file [open $::env(SDC)]
set source_lines [split [read $file] \n]
close $file

proc word {text} {
    global mark
    if {[string index $text 0] eq $mark} {
        return [string range $text 1 end]
    }
    if {[string is double -strict $text] && [regexp {[.eE]} $text]} {
        return [format %.6g $text]
    }
    if {[regexp {^[-A-Za-z0-9_.:/*]+$} $text]} {
        return $text
    }
    return "{$text}"
}

# A query of library cells is answered from the cells in use, since an SDC may test whether it found any,
# and a derate on an empty list would apply to the whole design.
proc query {command args} {
    global mark masters
    if {$command eq "get_lib_cells"} {
        set patterns [lindex [lsearch -all -inline -not -glob $args -*] end]
        set found 0
        foreach pattern $patterns {
            set cell [lindex [split $pattern /] end]
            if {[lsearch -glob $masters $cell] >= 0} {
                set found 1
            }
        }
        if {!$found} {
            if {"-quiet" ni $args} {
                error "get_lib_cells $args matches no cell in use"
            }
            return ""
        }
    }
    return "$mark\[[join [concat $command [lmap argument $args { word $argument }]]]\]"
}

proc reference {clock} {
    global references
    if {![dict exists $references $clock]} {
        error "no reference pin for clock $clock"
    }
    list -clock $clock -reference_pin [query get_pins [dict get $references $clock]]
}

# The comment lines above the command at a line of the SDC, up to the blank line that opens its paragraph,
# with a blank line ahead where the SDC has one.
proc comments {line} {
    global source_lines written_comments written
    set found {}
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        set text [string trim [lindex $source_lines $at]]
        if {[string index $text 0] eq "#"} {
            if {[info exists written_comments($at)]} break
            set written_comments($at) 1
            set found [linsert $found 0 $text]
            set first $at
        } elseif {$text eq ""} {
            break
        }
    }
    if {[llength $found] && [llength $written] && [string trim [lindex $source_lines $first-1]] eq ""} {
        set found [linsert $found 0 ""]
    }
    return $found
}

set written {}
proc constraint {command args} {
    global drop keep written child
    if {$command in $drop || ([llength $keep] && $command ni $keep)} return
    set line 0
    set depth [$child eval {info frame}]
    for {set level $depth} {$level > 0} {incr level -1} {
        set frame [$child eval [list info frame $level]]
        if {[dict get $frame type] eq "source" && [dict exists $frame line]} {
            set line [dict get $frame line]
            break
        }
    }
    foreach text [comments $line] {
        lappend written $text
    }
    lappend written [join [concat $command [lmap argument $args { word $argument }]]]
}

set child [interp create]
foreach command $queries {
    $child alias $command query $command
}
$child alias at_mean_arrival reference
$child alias mean_clock_arrival error "mean_clock_arrival gives a number that holds at one corner only"
$child alias unknown constraint
$child eval {
    rename source ::real_source
    proc source {file} {
        if {[file tail $file] ne "sdc.tcl"} {
            error "the stand-alone constraints take no other file: $file"
        }
    }
}
$child eval [list ::real_source $::env(SDC)]

set output [open $::env(OUTPUT) w]
if {[info exists ::env(HEADER)]} {
    puts $output "# $::env(HEADER)"
    puts $output ""
}
foreach text $written {
    puts $output $text
}
if {![llength $keep]} {
    puts $output ""
    puts $output "# the routed tree"
    puts $output "set_propagated_clock \[all_clocks\]"
}
close $output
