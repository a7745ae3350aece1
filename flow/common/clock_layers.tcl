# The non-leaf nets of every clock tree are routed on the level's clock layers; leaf nets are free to reach
# their registers from below.
source $::env(BFE_ROOT)/flow/common/clock_nets.tcl
set count 0
foreach port {core_clk ring_clk} {
    foreach net [bfe_clock_tree_nets $port] {
        if {![bfe_is_leaf_net $net]} {
            set_net_routing -layers $::env(BFE_CLOCK_LAYERS) [get_nets [$net getName]]
            incr count
        }
    }
}
utl::info FLW 512 "$count non-leaf clock nets kept to $::env(BFE_CLOCK_LAYERS)"
