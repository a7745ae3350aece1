# Chains are stitched by location once the cells have places. SCAN_CHAINS names the clock of each chain: a
# chain takes only flops of its clock, split by x among the chains of that clock, and runs up one half of its
# band and down the other so that it starts and ends near its pins. The level's own flops come first, then
# the hardened blocks in the order of their names.

source $::env(BFE_ROOT)/flow/common/scan_procedures.tcl

proc scan_stitch {} {
    set block [ord::get_db_block]
    set chains $::env(SCAN_CHAINS)
    set stripe [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    # flops by clock, and the first stages of synchronizers
    set flops {}
    set root {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [scan_clock_root [$inst findITerm CLK]]
        if {$clock ni $chains} {
            utl::error FLW 512 "[$inst getName] is clocked by '$clock', which no chain takes"
        }
        dict lappend flops $clock $inst
        dict set root $inst $clock
    }
    set first_stages [scan_first_stages $root]

    set blocks [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK" || [$inst findITerm scan_in[0]] eq "NULL"} continue
        list [$inst getName] $inst
    }]]

    # share each clock's flops among its chains by x
    set members {}
    foreach clock [lsort -unique $chains] {
        set indexes [lsearch -all $chains $clock]
        set list [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
        set by_x [lmap item [lsort -integer -index 0 [lmap inst $list { list [lindex [scan_center $inst] 0] $inst }]] { lindex $item 1 }]
        set count [llength $indexes]
        set total [llength $by_x]
        for {set k 0} {$k < $count} {incr k} {
            set from [expr {$total * $k / $count}]
            set to [expr {$total * ($k + 1) / $count - 1}]
            dict set members [lindex $indexes $k] [lrange $by_x $from $to]
        }
    }

    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set head [$block findBTerm scan_in\[$chain\]]
        set tail [$block findBTerm scan_out\[$chain\]]
        if {$head eq "NULL" || $tail eq "NULL"} {
            utl::error FLW 513 "chain $chain has no scan_in or scan_out port"
        }
        lassign [scan_pin_center $head] head_x head_y
        set order [scan_order [dict get $members $chain] $head_y $stripe]

        # no chain ends on a synchronizer's first stage
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $first_stages [lindex $order $last]]} {
                break
            }
        }
        if {$last >= 0} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }

        # The chain starts behind the input port's buffer and ends ahead of the output port's, where the flow has
        # put them, so that both buffers drive the chain rather than nothing.
        set net [$head getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_in_net_$chain]
            $head connect $net
        }
        set buffer [scan_port_buffer $net]
        if {$buffer ne "NULL"} {
            set output [scan_port_buffer_pin $buffer output]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_in_buffered_$chain]
                $output connect $net
            }
        }
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
        }
        foreach item $blocks {
            set inst [lindex $item 1]
            set pin [$inst findITerm scan_in\[$chain\]]
            $pin disconnect
            $pin connect $net
            set out [$inst findITerm scan_out\[$chain\]]
            set net [$out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan_out_$chain]
                $out connect $net
            }
        }

        # the port, or its buffer, leaves the tie cell that stood in for the chain
        set buffer [expr {[$tail getNet] eq "NULL" ? "NULL" : [scan_port_buffer [$tail getNet]]}]
        if {$buffer ne "NULL"} {
            set tail [scan_port_buffer_pin $buffer input]
        }
        $tail disconnect
        $tail connect $net
        utl::info FLW 514 "chain $chain on [lindex $chains $chain]: [llength $order] flops and [llength $blocks] blocks"
    }
    scan_drop_ties $block
}

scan_stitch
