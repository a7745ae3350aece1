# The hand-off netlist, constraints and parasitics of a level at one mode and corner, in a plain timer,
# with the checks that sign-off times besides setup and hold.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
read_spef $::env(SPEF)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "hand-off timing $::env(LEVEL) $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
