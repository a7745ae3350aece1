# Clock latency of every rising-edge register at one corner, midway between early and late and both of these,
# beside the mean arrival and the reference register that the sign-off command's procedures give, from which the
# stand-alone constraints pick their reference pins.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Memories, hardened blocks and clock gates are no sinks of the tree, as the sign-off command's procedures count them.
set corner $::env(SIGNOFF_CORNER)
set out [open $::env(LATENCIES) w]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set latency [expr {($early + $late) / 2}]
        puts $out "pin\t$name\t$corner\t[get_full_name $pin]\t$latency\t$early\t$late"
        set total [expr {$total + $latency}]
        incr count
    }
    set mean [mean_clock_arrival $name]
    puts $out "mean\t$name\t$corner\t$mean"

    # the register that the procedures take as this corner's reference
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$name at $corner: the procedures give no reference register"
    }
    puts $out "nearest\t$name\t$corner\t[get_full_name [lindex $words [expr {$at + 1}]]]"
    puts [format "%s at %s: %d registers, mean latency %.3f ps, procedures' mean %.3f ps" $name $corner $count \
        [expr {$total / $count}] $mean]
    if {abs($total / $count - $mean) > 0.01} {
        error "$name at $corner: the registers' mean latency differs from the procedures' mean"
    }
}
close $out

puts "worst slack max [format %.3f [sta::worst_slack_cmd max]]"
puts "worst slack min [format %.3f [sta::worst_slack_cmd min]]"
