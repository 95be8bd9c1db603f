# Parasitic estimates

source $platform/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, not at the platform's mean figure.
set_wire_rc -clock -layer M5

# Limit the fanout that repair_design leaves on a data net
# In slc_tag's route-4 one select net drove 117 loads from a BUFx24: the global route's estimate met
# the slew limit, and the extracted wires gave 0.35 ns at FF against 0.32 ns. The limit is the
# flow's own and is not part of the constraints that sign-off reads.
proc limit_fanout {} {
  set_max_fanout 40 [current_design]
}
