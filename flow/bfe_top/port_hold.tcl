# Hold repair pads an input port ahead of the port's input buffer, so the delay reaches every load of the port,
# although often only one of them needs it. Where that chain leaves a setup path through the port below the
# release's setup target, the chain is moved behind the input buffer onto the loads that miss hold without it.
set block [ord::get_db_block]
set target $::env(BFE_PORT_SETUP_TARGET)
source $::env(BFE_ROOT)/flow/common/scan_procedures.tcl

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc arrival_min {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_min
}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        continue
    }

    # the hold buffers between the port and its input buffer
    set chain {}
    set tail $port_net
    set loads [net_loads $tail]
    while {[llength $loads] == 1 && [string match hold* [[[lindex $loads 0] getInst] getName]]} {
        set inst [[lindex $loads 0] getInst]
        lappend chain $inst
        set tail [[scan_port_buffer_pin $inst output] getNet]
        set loads [net_loads $tail]
    }
    if {[llength $chain] == 0 || [llength $loads] != 1} {
        continue
    }
    set port [$bterm getName]
    set path [find_timing_paths -from [get_ports $port] -path_delay max]
    if {[llength $path] == 0 || [get_property $path slack] >= $target} {
        continue
    }

    # the loads whose hold slack the chain's delay makes up
    set buffer [[lindex $loads 0] getInst]
    set buffer_in [scan_port_buffer_pin $buffer input]
    set chain_in [scan_port_buffer_pin [lindex $chain 0] input]
    set chain_delay [expr {[arrival_min $buffer_in] - [arrival_min $chain_in]}]
    set buffer_net [[scan_port_buffer_pin $buffer output] getNet]
    set needing {}
    foreach load [net_loads $buffer_net] {
        if {[get_property [sta::db_to_sta_pin $load] slack_min] < $chain_delay + $::env(HOLD_SLACK_MARGIN)} {
            lappend needing $load
        }
    }
    set fanout [llength [net_loads $buffer_net]]
    if {[llength $needing] == 0 || [llength $needing] == $fanout} {
        continue
    }

    # port to input buffer, input buffer to chain, chain to the loads that need it
    $buffer_in disconnect
    $buffer_in connect $port_net
    $chain_in disconnect
    $chain_in connect $buffer_net
    set x 0
    set y 0
    foreach load $needing {
        $load disconnect
        $load connect $tail
        lassign [$load getAvgXY] - load_x load_y
        incr x $load_x
        incr y $load_y
    }
    foreach inst $chain {
        $inst setLocation [expr {$x / [llength $needing]}] [expr {$y / [llength $needing]}]
    }
    utl::info FLW 561 "$port: [llength $chain] hold buffers moved behind its input buffer, onto [llength $needing] of its $fanout loads"
    incr moved
}
utl::info FLW 562 "$moved input ports had their hold buffers moved"
if {$moved > 0} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing_helper -hold {*}$::env(BFE_HOLD_REPAIR_ARGS)
    detailed_placement
}
