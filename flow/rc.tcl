# Parasitic estimates

source $platform/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, not at the platform's mean figure.
set_wire_rc -clock -layer M5
