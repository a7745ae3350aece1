# Ahead of global routing: the clock trees' layers.
source $::env(BFE_ROOT)/flow/common/clock_layers.tcl

# The repair after global routing is the flow's own, and gets the hold arguments of the other repairs.
if {[info commands stock_repair_timing_helper] eq ""} {
    rename repair_timing_helper stock_repair_timing_helper
    proc repair_timing_helper {args} {
        stock_repair_timing_helper {*}$args {*}$::env(BFE_HOLD_REPAIR_ARGS)
    }
}
