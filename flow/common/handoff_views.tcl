read_db $::env(DATABASE)

# netlists
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# the cells in use, which decide the constraints' queries of library cells
set masters {}
foreach instance [[ord::get_db_block] getInsts] {
    dict set masters [[$instance getMaster] getName] 1
}
set output [open $::env(MASTERS) w]
puts $output [join [lsort [dict keys $masters]] \n]
close $output
