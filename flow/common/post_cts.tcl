# After the tree: the clock pins that the tree leaves with slow edges get drivers of their own, the constraints
# are read again so that the port budgets count from the tree's mean arrival, and timing is repaired with
# propagated clocks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The ring clock's tree is built again on its own where the level asks for it. Built with the core clock's,
# the top's ring tree took 470 ps to its first register, and alone, with repeaters further apart, 285 ps.
if {[info exists ::env(BFE_RING_CTS_ARGS)]} {
    clock_tree_synthesis {*}$::env(BFE_RING_CTS_ARGS) -clk_nets [list [[$block findBTerm ring_clk] getNet]]
}

# A memory's clock pin is as heavy as fifty registers, and the tree builder leaves its edge slower than the
# clock's limit: each such pin gets a strong buffer beside it. The port's root buffer moves to the clock port,
# so that the port's driver sees only a short wire.
set ::clock_tree_built 1
source $::env(BFE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set limit [expr {0.8 * $::env(BFE_CLOCK_SLEW)}]
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] <= $limit} {
            continue
        }
        set name clkmem_[incr added]
        insert_buffer -load_pins $pin -buffer_cell $::env(BFE_CLOCK_PIN_BUFFER) -buffer_name $name -net_name ${name}_net
        lassign [$iterm getAvgXY] - x y
        set buffer NULL
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set buffer [$driver getInst]
            }
        }
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    }
}
utl::info FLW 511 "$added memory clock pins got a buffer of their own"

# A memory's own clock gate drives the buffer at its clock pin. The wrapper's gate is the kit's smallest, whose
# edge passes 40 ps at about 3 fF, so it is sized up where it stands.
proc pin_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}
set sized 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set buffer [pin_driver $iterm]
        if {$buffer eq "NULL" || [[$buffer getMaster] isSequential] || [$buffer findITerm A] eq "NULL"} {
            continue
        }
        set gate [pin_driver [$buffer findITerm A]]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        replace_cell [get_cells [$gate getName]] $::env(BFE_MEMORY_GATE)
        incr sized
    }
}
utl::info FLW 515 "$sized memory clock gates sized up"

foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        continue
    }
    set pins [[$bterm getNet] getITerms]
    if {[llength $pins] != 1} {
        continue
    }
    set root [[lindex $pins 0] getInst]
    set box [$bterm getBBox]
    set x [expr {max([[$block getCoreArea] xMin], min([[$block getCoreArea] xMax] - [[$root getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([[$block getCoreArea] yMin], min([[$block getCoreArea] yMax] - [[$root getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $root setLocation $x $y
    utl::info FLW 513 "root buffer [$root getName] of $port moved to its port"
}
detailed_placement

source $::env(BFE_ROOT)/flow/common/scan_reorder.tcl

# the constraints again with the tree's latencies for the ports
source $::env(BFE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold {*}$::env(BFE_HOLD_REPAIR_ARGS)
repair_design_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
