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

# Buffer the loads that stay over the slew limit after repair_design
# repair_design buffers a net along its Steiner estimate, which crosses the SRAMs, while the routed
# net runs round them: in slc_bank's route-6 a BUFx16f in the west channel drove 15 clock-gate test
# enables in the east channel at 0.42 ns. Each net's violating loads get a buffer of their own at
# their centre. The violators are found on the parasitics that the caller estimated; the buffers go
# in on placement estimates, since insert_buffer stops on a floating-point exception while the
# global route's parasitics are loaded.
proc split_slow_loads {stage} {
  global out_dir
  set report $out_dir/${stage}_slow_loads.rpt
  report_check_types -max_slew -violators > $report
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

  # Insert one buffer for each net's group of slow loads
  estimate_parasitics -placement
  set count 0
  dict for {name group} $loads {
    set pins [dict values $group]
    set net [dict get $nets $name]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
    if {[llength $pins] == [llength [get_pins -of_objects $net -filter "direction == input"]]} {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -location $location -buffer_name slew_split
    } else {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location $location \
        -buffer_name slew_split
    }
    incr count
  }
  puts "$stage: $count nets over the slew limit, their slow loads buffered"
}
