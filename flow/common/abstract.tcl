# The routed slice as a block for the top: a LEF abstract that closes every layer it uses.
read_db $::env(DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
