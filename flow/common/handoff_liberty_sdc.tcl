set arrivals {}
set table [open $::env(ARRIVALS)]
foreach line [split [string trim [read $table]] \n] {
    lassign [split $line \t] clock pin late early
    dict set arrivals $pin [dict create max $late min $early]
}
close $table

set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file

# A port delay loses its reference pin and takes the pin's arrival instead, later for an input and earlier for an
# output, so that it counts from the clock edge at the port as a parent sees it.
proc rewrite {line} {
    global arrivals
    if {![regexp {^(set_input_delay|set_output_delay) (.*)-reference_pin \[get_pins (\{[^\}]*\}|\S+)\] (.*)$} $line \
        match command before pin after]} {
        error "unexpected reference pin: $line"
    }
    set pin [string trim $pin "{}"]
    if {![dict exists $arrivals $pin]} {
        error "no arrival for the reference pin $pin"
    }
    set words "$before$after"
    if {[regexp -- {-clock_fall|-rise|-fall|-network_latency_included|-source_latency_included} $words]} {
        error "unsupported option: $line"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    if {![regexp -- {-(max|min) (\S+) } $words]} {
        if {![regexp {^(.*-clock \S+ )(\S+)( .*)$} $words match head value tail]} {
            error "no delay in: $line"
        }
        set result {}
        foreach side {max min} {
            set shifted [expr {$value + $sign * [dict get $arrivals $pin $side]}]
            lappend result "$command $head-$side [format %.3f $shifted]$tail"
        }
        return [join $result \n]
    }
    regexp -- {-(max|min) (\S+) } $words match side value
    set shifted [expr {$value + $sign * [dict get $arrivals $pin $side]}]
    return "$command [regsub -- "-$side $value " $words "-$side [format %.3f $shifted] "]"
}

set output [open $::env(OUTPUT) w]
foreach line $lines {
    if {[string match "#*" $line] || [string first "-reference_pin" $line] < 0} {
        puts $output $line
    } else {
        puts $output [rewrite $line]
    }
}
close $output
