# Ahead of global routing: the clock trees' layers.
source $::env(BFE_ROOT)/flow/common/clock_layers.tcl
