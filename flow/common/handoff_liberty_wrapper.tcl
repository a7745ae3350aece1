set file [open $::env(NETLIST)]
set text [read $file]
close $file

set level $::env(LEVEL)
if {![regexp -indices "(^|\n)module $level\[ (\]" $text found]} {
    error "$::env(NETLIST): no module $level"
}
set body [string range $text [lindex $found 1] end]
set body [string range $body 0 [string first "\nendmodule" $body]]

# port declarations
set declarations {}
set ports {}
foreach line [split $body \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);} $line match direction range names]} {
        foreach name [split $names ,] {
            set name [string trim $name]
            lappend declarations "  [join [concat $direction [string trim $range] $name]];"
            lappend ports $name
        }
    }
}
if {![llength $ports]} {
    error "$::env(NETLIST): module $level declares no ports"
}

set output [open $::env(OUTPUT) w]
puts $output "module $::env(WRAPPER) ([join $ports {, }]);"
puts $output [join $declarations \n]
puts $output ""
puts $output "  $level u_view ("
puts $output [join [lmap name $ports { format "    .%s(%s)" $name $name }] ",\n"]
puts $output "  );"
puts $output "endmodule"
close $output
