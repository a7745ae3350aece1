read_db $::env(DATABASE)

# netlists
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# The kit has one set of extraction rules, so one extraction serves every corner. The via resistances are
# the kit's, as the platform's layer settings give them.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)

# the cells in use, which decide the constraints' queries of library cells
set masters {}
foreach instance [[ord::get_db_block] getInsts] {
    dict set masters [[$instance getMaster] getName] 1
}
set output [open $::env(MASTERS) w]
puts $output [join [lsort [dict keys $masters]] \n]
close $output
