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
# The slices' memories are loaded only where the design is timed flat.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x34 fakeregfile_64x64} {
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views] == 0} {
        continue
    }
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late [expr {$aged ? 1.10 * 1.06 : 1.10}] -cell_delay $views
}

# mode
if {$mode eq "func"} {
    # functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # shift mode holds scan_en high
    set_case_analysis 1 [get_ports scan_en]
    # both raw resets are held inactive while the chains shift
    set_case_analysis 1 [get_ports {core_rst_n ring_rst_n}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port is registered next to its pin. In shift mode every port but the ring's gets 40% of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set shift_budget [expr {0.4 * $core_period}]
set parser_budget [expr {$mode eq "shift" ? $shift_budget : 400}]
set replica_budget [expr {$mode eq "shift" ? $shift_budget : 500}]

# parser
set parser_in [get_ports {pr_valid pr_bitstring[*] pr_set[*] pr_entropy[*] pr_handle[*]}]
set_input_delay {*}$core -max $parser_budget $parser_in
set_input_delay {*}$core -min 0 $parser_in
set_output_delay {*}$core -max $parser_budget [get_ports pr_ready]
set_output_delay {*}$core -min 0 [get_ports pr_ready]

# replicas
set replica_out [get_ports {rp_valid rp_neighbor[*] rp_bitstring[*] rp_record[*] rp_handle[*] rp_last rp_drop}]
set_output_delay {*}$core -max $replica_budget $replica_out
set_output_delay {*}$core -min 0 $replica_out
set_input_delay {*}$core -max $replica_budget [get_ports rp_ready]
set_input_delay {*}$core -min 0 [get_ports rp_ready]

# configuration ring, 4.5 ns outside in both modes, ring_in_ready included
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan: chains 0 to 3 shift on core_clk and chain 4 on ring_clk, each with 40% of its period outside
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# scan_en is timed on core_clk, so its paths into the ring flops are bounded as crossings
# Sign-off holds scan_en constant in both modes. The flow's own mode times it from the clock edge, so that
# repair gives it a buffer tree and hold repair sees its paths.
set scan_en_delay [expr {$mode eq "flow" ? 0 : 0.4 * $core_period}]
set_input_delay {*}$core -max $scan_en_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
if {$mode eq "flow"} {
    # scan_en changes only between shift and capture, with core_clk at the shift rate, so the flow gives its
    # paths one shift period. Timed at the core period, its tree missed by 800 ps after the clock tree, and
    # setup repair then buffered nearly every register output of the top (18,600 buffers).
    set_max_delay 10000 -from [get_ports scan_en]
}

# resets
# The raw resets assert the synchronizers asynchronously. Each is given its own clock as a start, and in
# functional mode a bound of one period of that clock from the pin, with no hold check.
set reset_budget [expr {$mode eq "shift" ? $shift_budget : 0}]
set_input_delay {*}$core -max $reset_budget [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring -max $reset_budget [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
if {$mode ne "shift"} {
    # the raw core reset is asynchronous to every clock
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    # no hold check from the asynchronous core reset
    set_false_path -hold -from [get_ports core_rst_n]
    # the raw ring reset is asynchronous to every clock
    set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
    # no hold check from the asynchronous ring reset
    set_false_path -hold -from [get_ports ring_rst_n]
}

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
