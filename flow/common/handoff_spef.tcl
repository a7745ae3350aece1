# The hand-off SPEF, extracted from the routed DEF with the kit's rules as sign-off extracts its own: the
# rules file gives the wires, the kit gives the cut resistances, and no layer setting of the flow takes part.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# cut resistances
# The kit gives kilohms per cut. Cuts above its table take that of its highest cut.
set tech [ord::get_db_tech]
set cut_ohms {}
set rc_file [open $::env(KIT_RC)]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        dict set cut_ohms $name [expr {$kilohms * 1000.0}]
    }
}
close $rc_file
if {[dict size $cut_ohms] == 0} {
    puts "Error: no cut resistances in $::env(KIT_RC)"
    exit 1
}
set cut 0.0
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [regexp {^V[1-9]} [$layer getName]]} {
        if {[dict exists $cut_ohms [$layer getName]]} {
            set cut [dict get $cut_ohms [$layer getName]]
        }
        $layer setResistance $cut
        puts "cut [$layer getName] $cut ohm"
    }
}

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
