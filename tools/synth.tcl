# Synthesis of one level, driven by the variables that tools.mk exports.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# libraries: the slow cells first, since the first file sets the units, then the macros
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
foreach lef [concat [setting SYNTH_LEFS] [setting SYNTH_MACRO_LEFS]] {
    read_lef $lef
}
flow_source [setting SYNTH_LAYER_RC]

# registers pair by name with the RTL and never hold a complement, for the sign-off checks and eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set blackboxes {}
foreach module [setting SYNTH_BLACKBOXES] {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}[setting SYNTH_SOURCES]
if {[setting SYNTH_KEEP] ne ""} {
    set_keep_hierarchy {*}[setting SYNTH_KEEP]
}

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
