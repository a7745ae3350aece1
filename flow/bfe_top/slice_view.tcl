# The clock insertion inside a slice, read off its derated slow timing view as a table by the slew at its clock pin.
# The view carries the corner's cell derates: the min table is the earliest register's early arrival, the max
# table the latest register's late arrival.
source $::env(BFE_ROOT)/flow/common/view_clock_insertion.tcl

proc slice_view_file {slice_master} {
    set view_file $::env(BFE_SLICE_CLOCK_VIEW)
    if {![string match ${slice_master}_* [file tail $view_file]] || ![file exists $view_file]} {
        utl::error FLW 554 "no derated slow timing view of $slice_master: $view_file"
    }
    return $view_file
}

# {slews delays} of the core clock's rising insertion, min or max
proc slice_view_table {view_file kind} {
    set tables [block_insertion [list $view_file]]
    if {![dict exists $tables bfe_slice core_clk $kind]} {
        utl::error FLW 555 "no ${kind}_clock_tree_path of core_clk in $view_file"
    }
    dict get $tables bfe_slice core_clk $kind
}
