source [file join [file dirname [info script]] legalize.tcl]

# The stock step bars its cells only after this hook, and without the bar the sizing below took 340 scan flops
# to drives that the swap does not give.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# scan flops that miss the transition limit
# The scan swap keeps synthesis' drive, and at SS a single-drive scan flop reaches 60 ps at about 3 fF, a short
# net's load. Its strongest twin takes four times that. A register that drives an output port keeps its drive:
# the port's hold counts from another register's clock, which shares only the trunk with it, and needs the
# slower path. The reset copies keep theirs too: each stands at its slice pin in a region cut to its size, and a
# wider twin of one was legalized under the channel's soft blockage.
set port_registers [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]
set reset_copies [get_cells -quiet {slice_core_rst* slice_ring_rst*}]
set kept_drives [concat $port_registers $reset_copies]
set constraints [open $::env(BFE_SDC)]
regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $constraints] -> data_slew_limit
close $constraints
set strong 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFHx1_*"] -filter "direction == output"] {
    if {[get_property $pin slew_max] > $data_slew_limit && [get_cells -of_objects $pin] ni $kept_drives} {
        set cell [get_cells -of_objects $pin]
        replace_cell $cell [string map {SDFHx1 SDFHx4} [get_property $cell ref_name]]
        incr strong
    }
}
puts "scan flops given the strongest drive: $strong"

# drivers sized before any net is buffered
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -sequence size -setup_margin $::env(BFE_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]

# repeaters
# The repair spaces repeaters well inside the limit whatever their size, so the stronger they are, the fewer. From
# BUFx12 up it placed 11,406 where it placed 12,073 from BUFx6f up, but the routed top then lost 8.8 ps of flat
# setup on a chain of eleven of them and 12.9 ps of skew.
estimate_parasitics -placement
set small [get_lib_cells $::env(BFE_SMALL_REPEATERS)]
set_dont_use $small
repair_design
unset_dont_use $small
