# The clock insertion inside a slice, read off its derated slow timing view as a table by the slew at its clock pin.
# The view carries the corner's cell derates: the min table is the earliest register's early arrival, the max
# table the latest register's late arrival.

proc slice_view_file {slice_master} {
    set view_file $::env(BFE_SLICE_CLOCK_VIEW)
    if {![string match ${slice_master}_* [file tail $view_file]] || ![file exists $view_file]} {
        utl::error FLW 554 "no derated slow timing view of $slice_master: $view_file"
    }
    return $view_file
}

# {slews delays} of the core clock's rising insertion of KIND, max_clock_tree_path or min_clock_tree_path
proc slice_view_table {view_file kind} {
    set channel [open $view_file]
    set view [read $channel]
    close $channel
    set start [string first $kind $view [string first "pin(\"core_clk\")" $view]]
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $view - template delays]} {
        utl::error FLW 555 "no $kind of core_clk in $view_file"
    }
    if {![regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]*)"\)} $template] $view - slews]} {
        utl::error FLW 556 "no table template $template in $view_file"
    }
    list [split $slews ,] [split $delays ,]
}

proc view_insertion {slew table} {
    lassign $table view_slews view_delays
    for {set i 1} {$i < [llength $view_slews] - 1 && [lindex $view_slews $i] < $slew} {incr i} {}
    set low [lindex $view_slews [expr {$i - 1}]]
    set share [expr {max(0.0, min(1.0, ($slew - $low) / ([lindex $view_slews $i] - $low)))}]
    set first [lindex $view_delays [expr {$i - 1}]]
    expr {$first + $share * ([lindex $view_delays $i] - $first)}
}
