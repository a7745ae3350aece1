source $::env(BFE_ROOT)/flow/common/scan_procedures.tcl
source $::env(BFE_ROOT)/flow/common/clock_nets.tcl

# libraries of both corners, the database and its constraints
proc eco_load {database} {
    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
    read_db $database
    source $::env(LAYER_RC)
    set_dont_use $::env(DONT_USE_CELLS)
}

# The constraints count the port budgets from the tree's mean arrival, so they are read on wires that the
# timer already has.
proc eco_read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# The patch names objects as Verilog does without the backslash. The database keeps the brackets of an escaped
# name escaped, and those of a bus bit (a port's net) plain.
proc eco_odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [eco_odb_name $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    utl::error FLW 601 "the patch names instance $name, which the layout lacks"
}

proc eco_find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [eco_odb_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    utl::error FLW 602 "the patch names net $name, which neither the layout nor the patch has"
}

# Cells and nets of the change carry a property, so that the route stage knows them from the database alone.
proc eco_kind {object} {
    set property [odb::dbStringProperty_find $object eco_kind]
    expr {$property eq "NULL" ? "" : [$property getValue]}
}

proc eco_set_kind {object kind} {
    set property [odb::dbStringProperty_find $object eco_kind]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $object eco_kind $kind
    } else {
        $property setValue $kind
    }
}

# every instance that is not in KNOWN (a dict by name) and has no kind yet gets KIND
proc eco_tag_new_cells {known kind} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]] && [eco_kind $inst] eq ""} {
            eco_set_kind $inst $kind
            incr count
        }
    }
    return $count
}

# every cell by name, with its master
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

proc eco_net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# the pins of every signal net by name
proc eco_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] [eco_net_pins $net]
        }
    }
    return $nets
}

# Nets that are new since START (from eco_nets) or whose pins differ get a kind; the changed ones are returned.
proc eco_tag_nets {start} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $start [$net getName]]} {
            eco_set_kind $net new
        } elseif {[dict get $start [$net getName]] ne [eco_net_pins $net]} {
            if {[eco_kind $net] ne "new"} {
                eco_set_kind $net changed
            }
            lappend changed $net
        }
    }
    return $changed
}

# Unchanged cells are held in place while new ones are placed or repaired, and are placed again afterwards.
# Cells that the release fixed keep their own status.
proc eco_hold_unchanged {} {
    set ::eco_held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_kind $inst] eq "" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_held $inst
        }
    }
}

proc eco_release_unchanged {} {
    foreach inst $::eco_held {
        $inst setPlacementStatus PLACED
    }
    set ::eco_held {}
}

proc eco_legalize {} {
    eco_hold_unchanged
    detailed_placement
    eco_release_unchanged
    check_placement
}

# Repairs may touch only the change: the cells and nets of the release, and any of KINDS but the nets in FREE,
# are dont_touch while they run. The clock trees are too, new branches included, since a repair would buffer
# them as signals. What the release marked keeps its mark afterwards.
proc eco_freeze {kinds {free {}}} {
    set block [ord::get_db_block]
    set ::eco_frozen {}
    set skip {}
    foreach object $free {
        dict set skip $object 1
    }
    set clock_nets [eco_clock_nets]
    lappend kinds "" clock
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {([eco_kind $object] in $kinds || [dict exists $clock_nets $object]) && ![$object isDoNotTouch] \
            && ![dict exists $skip $object]} {
            $object setDoNotTouch 1
            lappend ::eco_frozen $object
        }
    }
}

proc eco_thaw {} {
    foreach object $::eco_frozen {
        $object setDoNotTouch 0
    }
    set ::eco_frozen {}
}

proc eco_violations {net} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators -net [sta::db_net_to_sta $net]
    }
    regexp -all {VIOLATED} $report
}

proc eco_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [scan_pin_center $bterm]
        }
    }
    return ""
}

# worst setup slack of the paths through the release's own loads of NET
proc eco_release_slack {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [eco_kind [$iterm getInst]] eq ""} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    if {![llength $pins]} {
        return none
    }
    eco_worst slow max {} $pins
}

# every net of the clock trees, whose repair is the clock steps' own
proc eco_clock_nets {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach net [bfe_clock_tree_nets [get_name $clock]] {
            dict set nets $net 1
        }
    }
    return $nets
}

# a net whose new loads are one isolation buffer already
proc eco_isolated {net} {
    set kinds [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [eco_kind [$iterm getInst]] eq ""} continue
        eco_kind [$iterm getInst]
    }]
    expr {$kinds eq "isolation"}
}

# A release driver keeps its release loads. Where a net that the change extended breaks a limit, or where the
# release's own paths through it lose slack and come within a tenth of the clock period, its new loads get a
# buffer of their own beside the driver. BEFORE holds the slack of such nets before the change, by name.
proc eco_isolate_new_loads {before} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set near [expr {0.1 * [get_property [get_clocks core_clk] period]}]
    set clock_nets [eco_clock_nets]
    set count 0
    foreach net [$block getNets] {
        if {[eco_kind $net] ne "changed" || [dict exists $clock_nets $net]} {
            continue
        }
        set loads {}
        set clock 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                set clock 1
            }
            if {[eco_kind [$iterm getInst]] ne ""} {
                lappend loads [sta::db_to_sta_pin $iterm]
            }
        }
        set point [eco_driver_point $net]
        if {$clock || ![llength $loads] || $point eq "" || [eco_isolated $net]} {
            continue
        }
        set lost 0
        if {[dict exists $before [$net getName]] && [dict get $before [$net getName]] ne "none"} {
            set after [eco_release_slack $net]
            set lost [expr {$after ne "none" && $after < [dict get $before [$net getName]] - 1.0 && $after < $near}]
        }
        if {!$lost && ![eco_violations $net]} {
            continue
        }
        set location [lmap value $point { expr {double($value) / $dbu} }]
        set buffer [insert_buffer -buffer_cell $::env(BFE_ISOLATION_BUFFER) -load_pins $loads -location $location \
            -buffer_name eco1_isolate -net_name eco1_isolate]
        eco_set_kind [sta::sta_to_db_inst $buffer] isolation
        incr count
    }
    return $count
}

# Repair of the change, with the release held in place. Changed nets are left to hold repair, which buffers
# only ahead of their new loads. Repeaters come from the buffers that the flow's own repair may use. Setup is
# repaired with scan held off and rebuilds no cones, so that the patch's gates keep their names. Hold is
# repaired on the functional paths and then on the shift paths, which the flow's constraints time at the
# functional clock.
proc eco_repair {known {before {}}} {
    eco_hold_unchanged
    puts "isolation buffers: [eco_isolate_new_loads $before]"
    # A changed net that still breaks a limit with its new loads isolated is buffered like a new one, release
    # loads too. The patch takes some of the release's repeaters out, and their nets need new ones.
    set free {}
    set clock_nets [eco_clock_nets]
    foreach net [[ord::get_db_block] getNets] {
        if {[eco_kind $net] eq "changed" && ![dict exists $clock_nets $net] && [eco_violations $net]} {
            lappend free $net
        }
    }
    puts "changed nets buffered as new: [llength $free]"
    eco_freeze changed $free
    set small [get_lib_cells $::env(BFE_SMALL_REPEATERS)]
    set_dont_use $small
    repair_design
    unset_dont_use $small
    puts "repeaters: [eco_tag_new_cells $known repeater]"
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $::env(BFE_SETUP_MARGIN) -skip_remap
    puts "setup repair, buffers: [eco_tag_new_cells $known setup]"
    # Only where the patch's own structure misses the clock are its cones rebuilt, and the log says so.
    set worst [eco_worst slow max [eco_endpoints]]
    if {$worst ne "none" && $worst < 0} {
        set gates [eco_count_kind logic]
        repair_timing -setup -setup_margin $::env(BFE_SETUP_MARGIN)
        puts "setup of the change at $worst ps, so its cones were rebuilt: [eco_tag_new_cells $known setup] buffers,\
            [expr {$gates - [eco_count_kind logic]}] fewer gates of the patch"
    }
    eco_thaw
    eco_freeze {}
    foreach scan {0 1} {
        set_case_analysis $scan [get_ports scan_en]
        repair_timing -hold -hold_margin $::env(BFE_HOLD_MARGIN) {*}$::env(BFE_HOLD_REPAIR_ARGS)
        puts "hold repair with scan_en at $scan, buffers: [eco_tag_new_cells $known hold]"
    }
    unset_case_analysis [get_ports scan_en]
    eco_thaw
    detailed_placement
    eco_release_unchanged
    check_placement
}

# The endpoints of the change: the data pins of new registers and whatever the new cells drive.
proc eco_endpoints {} {
    set sources {}
    set ends {}
    foreach inst [[ord::get_db_block] getInsts] {
        set kind [eco_kind $inst]
        if {$kind eq "" || $kind eq "clock"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend sources [sta::db_to_sta_pin $iterm]
            } elseif {$kind eq "flop" && [[$iterm getMTerm] getName] in {D SI SE}} {
                lappend ends [sta::db_to_sta_pin $iterm]
            }
        }
    }
    foreach pin [get_fanout -from $sources -endpoints_only] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            continue
        }
        lappend ends $pin
    }
    lsort -unique $ends
}

# worst slack of a scene, of all paths or of those to ENDS or through THROUGH
proc eco_worst {scene delay {ends {}} {through {}}} {
    set options {}
    if {[llength $ends]} {
        lappend options -to $ends
    }
    if {[llength $through]} {
        lappend options -through $through
    }
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack {*}$options] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "none" : [format %.2f $worst]}
}

# Limits in the flow's own mode, where scan_en has edges, then setup at SS_aged and hold at FF_aged and FF in
# the functional mode of sign-off, and hold of the shift paths, with the derates that the constraints give each
# corner. The constraints are read again for each corner and mode, and the flow's own mode is left behind, so
# this comes last.
proc eco_report_timing {stage ends} {
    set limits 0
    foreach net [[ord::get_db_block] getNets] {
        if {[eco_kind $net] ne "" && [$net getSigType] ni {POWER GROUND} && [eco_violations $net]} {
            report_check_types -max_slew -max_capacitance -violators -net [sta::db_net_to_sta $net]
            incr limits
        }
    }
    puts "timing at $stage (ps): all paths, and the [llength $ends] endpoints of the change"
    puts "  nets of the change over a slew or load limit: $limits"
    foreach {mode corner scene delay} {func SS_aged slow max func FF_aged fast min func FF fast min \
        shift FF_aged fast min shift FF fast min} {
        set ::env(SIGNOFF_MODE) $mode
        set ::env(SIGNOFF_CORNER) $corner
        eco_read_constraints
        puts [format "  %-5s %-8s %-5s all %9s  change %9s" $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
            [eco_worst $scene $delay] [eco_worst $scene $delay $ends]]
        if {$mode eq "func"} {
            report_checks -path_delay $delay -scenes $scene -to $ends -group_path_count 5 -format end
        }
    }
    unset ::env(SIGNOFF_MODE) ::env(SIGNOFF_CORNER)
}

proc eco_count_kinds {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set kind [eco_kind $inst]
        if {$kind ne ""} {
            dict incr counts $kind
        }
    }
    return $counts
}

proc eco_count_kind {kind} {
    set counts [eco_count_kinds]
    expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}
}

# whether the change still fails setup, hold or a limit on the wires that the timer has
proc eco_failing {ends} {
    set setup [eco_worst slow max $ends]
    set hold [eco_worst fast min $ends]
    set limits 0
    foreach net [[ord::get_db_block] getNets] {
        if {[eco_kind $net] ne "" && [$net getSigType] ni {POWER GROUND} && [eco_violations $net]} {
            report_check_types -max_slew -max_capacitance -violators -net [sta::db_net_to_sta $net]
            incr limits
        }
    }
    puts "change: setup $setup ps, hold $hold ps, $limits nets over a slew or load limit"
    expr {($setup ne "none" && $setup < 0) || ($hold ne "none" && $hold < 0) || $limits > 0}
}
