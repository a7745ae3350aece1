# The top and its four slices as one flat design, from the routed netlists and their extracted wires, at
# one corner and mode. With CLOCK_REPORT the clocks' insertion and skew over every register and memory
# clock pin are reported as well.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bfe_top

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only the top's memories, as the slices' own constraints derate theirs. Flat,
# the slices' memories get the same typical-view margin here.
set aged [string match *_aged $::env(SIGNOFF_CORNER)]
foreach macro {fakeram7_256x34 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late [expr {$aged ? 1.10 * 1.06 : 1.10}] -cell_delay [get_lib_cells */$macro]
}

read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == bfe_slice"]
if {[llength $slices] != 4} {
    error "expected 4 slices in the flat design, found [llength $slices]"
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

puts "flat timing $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

if {[info exists ::env(CLOCK_REPORT)]} {
    # insertion is the late arrival of the rising edge at each clock pin, derates included; skew is the spread
    # of these arrivals over the flat design
    foreach clock {core_clk ring_clk} {
        set latest -1e9
        set earliest 1e9
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                puts "FAULT $clock: no arrival at [get_full_name $pin]"
                continue
            }
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin [get_full_name $pin]
            }
            if {$arrival < $earliest} {
                set earliest $arrival
                set earliest_pin [get_full_name $pin]
            }
            incr count
        }
        puts [format "clock %s: %d clock pins, insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
            $clock $count $latest $latest_pin $earliest $earliest_pin [expr {$latest - $earliest}]]
    }
    report_clock_latency -digits 1
}
