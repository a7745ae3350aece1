# Times in ps and loads in fF, as the kit's libraries give them.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# The flow has no sign-off mode: it times the functional clocks with scan_en left free, so that repair sees the
# shift paths too, and it ages every corner it loads.
set aged 1
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set aged [string match *_aged $::env(SIGNOFF_CORNER)]
}

# clocks
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# transition limits
set_max_transition 60 [current_design]
set_max_transition -clock_path 40 [all_clocks]

# on-chip variation and aging
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late [expr {$aged ? 1.113 : 1.05}] -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory views are typical only, so they carry 10% on top of the cells' variation, aged like the cells.
foreach macro {fakeram7_256x34 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late [expr {$aged ? 1.10 * 1.06 : 1.10}] -cell_delay [get_lib_cells */$macro]
}

# mode
if {$mode eq "func"} {
    # functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # shift mode holds scan_en high
    set_case_analysis 1 [get_ports scan_en]
    # the top holds both resets inactive while the chains shift
    set_case_analysis 0 [get_ports {core_rst ring_rst}]
}

# Drivers and loads. The slice's timing views for the top leave the drivers out, since a view would count the
# driver's delay into every arc from a pin.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every slice pin is registered inside the slice and gets half the period outside it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set core_half [expr {$core_period / 2}]
set ring_half [expr {$ring_period / 2}]

# resets, synchronous and registered once more inside the slice
set_input_delay {*}$core -max $core_half [get_ports core_rst]
set_input_delay {*}$core -min 0 [get_ports core_rst]
set_input_delay {*}$ring -max $ring_half [get_ports ring_rst]
set_input_delay {*}$ring -min 0 [get_ports ring_rst]

# packet issue, credit and lost steps
set issue_in [get_ports {in_valid in_buffer in_quarter[*] in_set[*] in_select[*]}]
set_input_delay {*}$core -max $core_half $issue_in
set_input_delay {*}$core -min 0 $issue_in
set_output_delay {*}$core -max $core_half [get_ports {in_credit in_lost}]
set_output_delay {*}$core -min 0 [get_ports {in_credit in_lost}]

# completion
set completion [get_ports {acc_done acc_done_buffer acc_touched[*]}]
set_output_delay {*}$core -max $core_half $completion
set_output_delay {*}$core -min 0 $completion

# emission read and read data
set read_in [get_ports {acc_rd_valid acc_rd_buffer acc_rd_neighbor[*] acc_release acc_release_buffer}]
set_input_delay {*}$core -max $core_half $read_in
set_input_delay {*}$core -min 0 $read_in
set_output_delay {*}$core -max $core_half [get_ports {acc_rd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {acc_rd_data[*]}]

# configuration ring
set ring_in [get_ports {ring_in_valid ring_in_data[*] node_id[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max $ring_half $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max $ring_half $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan: chains 0 to 3 shift on core_clk and chain 4 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max $core_half $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$ring -max $ring_half [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -max $core_half $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max $ring_half [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# scan_en is timed on core_clk, so its paths into the ring flops are bounded as crossings
# Sign-off holds scan_en constant in both modes. The flow's own mode times it from the clock edge, so that
# repair gives it a buffer tree that settles within a period, and setup repair is not held up by it.
set scan_en_delay [expr {$mode eq "flow" ? 0 : $core_half}]
set_input_delay {*}$core -max $scan_en_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# crossings
# The clocks are asynchronous. Every path between them ends in a synchronizer's first stage or in data that is
# held stable under a synchronized request or acknowledge, so one core period bounds it and it has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# as above, from the ring side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold check across the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
