source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis of the mesh. The resistances are
# those of the extraction rules, and the capacitance is M7's, since no signal is routed there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Signal wires are estimated on the layer that the top's long nets take. The platform's average of all layers
# has M2's resistance in it, and short nets, which do run on M2 and M3, are bound by their pins and not by wire.
set_wire_rc -signal -layer M4
