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

# Repair setup, then hold, at both corners
# The platform's list of cells not to use bars every name with "xp" in it, and with it the delay
# cells HB1xp67 to HB4xp67, so hold repair inserted BUFx2 at about 20 ps a cell: slc_bank's route-5
# global route held 4,774 of them, most in its channels and south strip, where detailed routing
# stalled. A level whose settings name route hold_delay_cells = true allows the delay cells for the
# hold repair alone, so that setup repair and repair_design never take them as drivers; the others
# keep the single repair call of their signed-off runs.
set ::hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_setup_hold {setup_args hold_args} {
  global settings
  if {[dict exists $settings route hold_delay_cells] && [dict get $settings route hold_delay_cells]} {
    repair_timing -setup {*}$setup_args
    unset_dont_use $::hold_cells
    repair_timing -hold {*}$hold_args
    set_dont_use $::hold_cells
  } else {
    repair_timing -setup -hold {*}$setup_args -hold_margin [dict get $hold_args -hold_margin]
  }
}
