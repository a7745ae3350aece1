# Ahead of the clock tree: clock wires are estimated on the layer that the tree is routed on, since the
# platform's estimate is for thin low metal.
set_wire_rc -clock -layer $::env(BFE_CLOCK_WIRE_LAYER)
