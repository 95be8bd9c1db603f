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
# global route held 4,774 of them. The delay cells are allowed for the hold repair alone, so that
# setup repair and repair_design never take them as drivers.
set ::hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc repair_setup_hold {setup_args hold_args} {
  repair_timing -setup {*}$setup_args
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$hold_args
  set_dont_use $::hold_cells
}

# Buffer the loads that stay over the slew limit after repair
# repair_design buffers a net along its Steiner estimate, which crosses the SRAMs, while the routed
# net runs round them: in slc_bank's route-6 a BUFx16f in the west channel drove 15 clock-gate test
# enables in the east channel at 0.42 ns. Each net's loads over the limit get a BUFx4f at their
# centre, and a driver more than 40 um away gets a BUFx12f halfway to them: in route-7 the load
# buffers alone, fed by BUFx2 port buffers 100 to 240 um away, read up to 0.57 ns, and in route-8
# the BUFx12f beside those port buffers crowded the pins in the south strip, where the hold stage's
# router then left 304 violations. The
# violators are found against a tighter limit, since the extracted wires read up to 25% slower than
# the global route's estimate, on the parasitics that the caller estimated; the buffers go in on
# placement estimates, since insert_buffer stops on a floating-point exception while the global
# route's parasitics are loaded.
proc split_slow_loads {stage limit_ps} {
  global out_dir
  set report $out_dir/${stage}_slow_loads.rpt
  set_max_transition $limit_ps [current_design]
  report_check_types -max_slew -violators > $report
  # Restore the cells' own limit of 320 ps
  set_max_transition 320 [current_design]
  set handle [open $report]
  set loads [dict create]
  set nets [dict create]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "$stage: no pin $name in the slew report"
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
    dict set loads [get_full_name $net] [get_full_name $pin] $pin
  }
  close $handle

  # Buffer each net's slow loads at their centre, and a far driver beside it
  # Nets that these buffers already drive are left alone, so that a second call adds no hops.
  estimate_parasitics -placement
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far 0
  set split 0
  dict for {name group} $loads {
    set pins [dict values $group]
    set net [dict get $nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [string match slew_* [get_full_name [get_cells -of_objects $driver]]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $pins]}]
    set centre_y [expr {$sum_y / [llength $pins]}]
    if {[llength $driver] == 1} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      if {abs($x - $centre_x) + abs($y - $centre_y) > 40 * $dbu} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -buffer_name slew_drive \
          -location [list [ord::dbu_to_microns [expr {($x + $centre_x) / 2}]] \
            [ord::dbu_to_microns [expr {($y + $centre_y) / 2}]]]
        incr far
      }
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -buffer_name slew_split \
      -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
    incr split
  }
  puts "$stage: [dict size $loads] nets over $limit_ps ps, $split buffered, $far of them with a far driver"
}
