# the common steps after the tree, then the hold buffers of the input ports
source $::env(BFE_ROOT)/flow/common/post_cts.tcl
source $::env(BFE_ROOT)/flow/bfe_top/port_hold.tcl
