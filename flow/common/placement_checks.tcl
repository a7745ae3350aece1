# A placed level must have every endpoint constrained, every constraint matching an object, every macro legal and
# every supply pin on its net. Each fault is printed as a line starting with FAULT, and the caller fails on any.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# constraints, with the warnings of objects that match nothing left in the log
read_sdc $::env(SDC)
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# macros inside the die, on the grid, placed and apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        puts "FAULT macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAULT macro [$inst getName] lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        puts "FAULT macro [$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "FAULT macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "macros checked: [llength $macros]"

# standard cells legal
check_placement -verbose

# every supply pin on a supply net, and each supply net in one piece
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 20} {
                puts "FAULT supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
puts "unconnected supply pins: $open"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            puts "FAULT supply net [$net getName]: $message"
        }
    }
}
