read_db $::env(DATABASE)
source $::env(IR_INPUTS)
set output $::env(IR_OUTPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# sheet and cut resistances
# The kit gives kilohms per micron of minimum-width wire and per cut. Layers above its table take the sheet
# resistance of its highest layer, and cuts above it that of its highest cut.
set sheet_ohms {}
set cut_ohms {}
set rc_file [open $::env(KIT_RC)]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set width [expr {double([[$tech findLayer $name] getWidth]) / $units}]
        dict set sheet_ohms $name [expr {$kilohms * 1000.0 * $width}]
    } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        dict set cut_ohms $name [expr {$kilohms * 1000.0}]
    }
}
close $rc_file
if {[dict size $sheet_ohms] == 0 || [dict size $cut_ohms] == 0} {
    puts "Error: no layer resistances in $::env(KIT_RC)"
    exit 1
}
set sheet 0.0
set cut 0.0
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
        if {[dict exists $sheet_ohms $name]} { set sheet [dict get $sheet_ohms $name] }
        $layer setResistance $sheet
    } elseif {[$layer getType] eq "CUT" && [regexp {^V[1-9]} $name]} {
        if {[dict exists $cut_ohms $name]} { set cut [dict get $cut_ohms $name] }
        $layer setResistance $cut
    }
}

# supply voltages
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# instance powers
# The router's grid analysis spreads a hardened block's power over the nodes of its supply pins, as the block's
# own grid draws it, where the sign-off command takes it at one node in the block's middle.
set watts [dict merge $cell_watts $hardened_watts]
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
        incr matched
    }
}
if {$matched != [dict size $watts]} {
    puts "Error: [expr {[dict size $watts] - $matched}] instances of the power table are not in the database"
    exit 1
}

# analysis of each rail from its bump sources
# The analysis feeds a net on its highest layer, so a source on any other layer stops the check.
set failed 0
set summary {}
dict for {name points} $sources {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        puts "Error: no net $name"
        exit 1
    }
    set top_level 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} { continue }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set top_layer [$layer getName]
            }
        }
    }
    set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply_volts}]
    set vsrc [open $output/$name.vsrc w]
    foreach point $points {
        lassign $point layer x y
        if {$top_level == 0 || $layer ne $top_layer} {
            puts "Error: source of $name on $layer at ($x, $y), but the net's highest layer is [expr {$top_level ? $top_layer : {none}}]"
            exit 1
        }
        puts $vsrc "$x, $y, $source_size, $volts"
    }
    close $vsrc
    analyze_power_grid -net $name -vsrc $output/$name.vsrc -voltage_file $output/$name.voltage.csv

    set worst -1.0
    set count 0
    set csv [open $output/$name.voltage.csv]
    gets $csv header
    while {[gets $csv line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            puts "Error: unread line in $output/$name.voltage.csv: $line"
            exit 1
        }
        lassign $fields instance terminal layer x y voltage
        set drop [expr {abs($volts - $voltage)}]
        incr count
        if {$drop > $worst} {
            set worst $drop
            set place "$instance ($x, $y)"
        }
    }
    close $csv
    if {$count == 0} {
        puts "Error: no pins in $output/$name.voltage.csv"
        exit 1
    }
    set percent [expr {100.0 * $worst / $supply_volts}]
    set verdict [expr {$percent <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    lappend summary [format "ir-top %s %s: %.3f%% of the supply (%.1f mV) at %s, limit %s%%" \
        $verdict $name $percent [expr {$worst * 1000}] $place $limit_pct]
}
puts [join $summary "\n"]
exit $failed
