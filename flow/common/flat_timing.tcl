foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bfe_top

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics
foreach spef [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
    if {![file readable $spef]} {
        error "missing parasitics $spef"
    }
}
read_spef $::env(TOP_SPEF)
set slices [get_cells -filter "ref_name == bfe_slice"]
if {[llength $slices] != 4} {
    error "expected 4 slices in the flat design, found [llength $slices]"
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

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

    # the split of the core clock's insertion at the slices' clock pins
    set pin_latest -1e9
    set inside_latest -1e9
    foreach slice $slices {
        set name [get_full_name $slice]
        set pin_arrival -1e9
        foreach load [get_pins -of_objects [get_nets $name/core_clk] -filter "direction == input"] {
            set pin_arrival [expr {max($pin_arrival, [get_property $load arrival_max_rise])}]
        }
        set pin_latest [expr {max($pin_latest, $pin_arrival)}]
        foreach pin [all_registers -clock core_clk -clock_pins] {
            if {[string match $name/* [get_full_name $pin]]} {
                set inside_latest [expr {max($inside_latest, [get_property $pin arrival_max_rise] - $pin_arrival)}]
            }
        }
    }
    puts [format "clock core_clk: slice clock pins reached at %.1f ps at the latest, %.1f ps at most inside a slice" \
        $pin_latest $inside_latest]
    report_clock_latency -digits 1
}
