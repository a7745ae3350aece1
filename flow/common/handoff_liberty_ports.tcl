foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "liberty check $::env(LEVEL) $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) $::env(SIDE)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# reference arrivals
# A port delay with a reference pin counts from the pin's late rising arrival for -max and its early rising
# arrival for -min, inputs and outputs alike. The view's wrapper has no such pin, so its constraints take these.
if {[info exists ::env(ARRIVALS)]} {
    set references {}
    foreach sdc $::env(SDC) {
        set file [open $sdc]
        set text [read $file]
        close $file
        foreach {match clock pin} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins (\{[^\}]*\}|\S+)\]} $text] {
            dict set references [string trim $pin "{}"] $clock
        }
    }
    set table [open $::env(ARRIVALS) w]
    dict for {pin clock} $references {
        set object [get_pins $pin]
        set late [get_property $object arrival_max_rise]
        set early [get_property $object arrival_min_rise]
        puts $table [join [list $clock $pin $late $early] \t]
        puts "reference $clock $pin late rise $late early rise $early"
    }
    close $table
}

# worst slack of each port
# A port's worst slack is taken over its own paths, since a pin's slack property also counts the paths of a
# clock through it and gives a slack to a port that case analysis holds constant.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc worst_slack {port direction side} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set worst none
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "none"} {
        return none
    }
    return [format %.3f $worst]
}

set count 0
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$port in $clock_ports} {
        puts [join [list port $port clock - -] \t]
    } elseif {$direction in {input output}} {
        puts [join [list port $port $direction [worst_slack $object $direction max] [worst_slack $object $direction min]] \t]
    } else {
        error "port $port: direction $direction is not compared"
    }
    incr count
}
puts "end\t$count ports"
