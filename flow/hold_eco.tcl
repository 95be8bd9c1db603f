# Hold ECO on the routed level

source flow/load_corners.tcl
read_db $out_dir/5_3_eco.odb
global_connect
set block [ord::get_db_block]

# Keep margins at each endpoint for the extraction after the ECO (ps)
set margin_hold 8
set margin_setup 8

# Time every corner on the extraction of flow/extract.tcl
# The threshold ECO keeps every wire and pin, so that extraction still holds for this database.
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_3_before.spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
report_corners "hold: before"

# Open the global route for changes, with the layers of the routing stages
set top_layer [lindex [dict get $settings route layers] 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

# Free the filler sites for the new cells
remove_fillers

# Find the nets over the slew limit on the extracted wires
# The margin under the limit of 320 ps allows for the extraction of the new routing.
set margin_slew 290
set slew_report $out_dir/5_4_hold_slew.rpt
set_max_transition $margin_slew [current_design]
report_check_types -max_slew -violators > $slew_report
set_max_transition 320 [current_design]
set slow_nets {}
set handle [open $slew_report]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "hold: no pin or port $name in the slew report"
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {$net ni $slow_nets} {
    lappend slow_nets $net
  }
}
close $handle
puts "hold: [llength $slow_nets] nets over $margin_slew ps"

# Find the worst slack through a pin or port over the given corners
proc through_slack {object side corners} {
  set worst 1e30
  foreach corner $corners {
    foreach path_end [find_timing_paths -through $object -path_delay $side -corner $corner] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  return $worst
}

proc worst_slew {objects} {
  set worst 0
  foreach object $objects {
    set worst [expr {max($worst, [get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
  }
  return $worst
}

# Find the net of a driving pin or input port
# A port's net carries the port's name.
proc driver_net {driver} {
  set pin [get_pins -quiet [get_full_name $driver]]
  if {$pin eq ""} {
    return [get_nets [get_full_name $driver]]
  }
  return [get_nets -of_objects $pin]
}

proc pin_position {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

# Give a weak buffer or inverter its stronger size
proc stronger_master {master} {
  if {[regexp {^BUFx(\d+)f?_(ASAP7_75t_\w+)$} $master -> drive flavour] && $drive < 6} {
    return BUFx6f_$flavour
  }
  if {[regexp {^INVx(\d+)_(ASAP7_75t_\w+)$} $master -> drive flavour] && $drive < 3} {
    return INVx3_$flavour
  }
  return ""
}

# Estimate the wires of a changed net at a capacitance per um of its own
# The extracted wires keep about the platform's ratio of resistance to capacitance (cmd_data[239]
# reads 93 ohm and 0.52 fF per um), so one density sets both.
proc estimate_wire {net capacitance} {
  set_wire_rc -signal -resistance [expr {0.187 * $capacitance}] -capacitance $capacitance
  est::estimate_parasitic_net $net
}

# Size up a weak driver, and buffer the far loads of a long wire a third of the way out
# The wire's share of the slew is taken as the root of the difference of the squares of the load's
# and the driver's slews. A stronger driver leaves that share as it is: cmd_data[239] read 180 ps
# at the port and 588 ps at its only load, 82 um away over 8 kohm of routed wire. Loads beyond half
# the farthest load's distance count as far. A buffer halfway out left the first segment in the
# crowded south strip, where the router's detour gave it more capacitance than the whole old net.
# Setup through the driver is judged with the new segments estimated along their Steiner trees at
# the old net's extracted capacitance per um of driver-to-load distance, raised by a quarter. A
# change that takes it under its margin, and under what it was, is undone, and the restored net is
# estimated at the old density.
set slew_cell BUFx6f_ASAP7_75t_L
set fraction [expr {1.0 / 3}]
set density_margin 1.25
est::set_parasitics_src placement
set added {}
set touched {}
set sized 0
set buffered 0
set left {}
set estimated {}
foreach name $slow_nets {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set cell ""
  if {$driver eq ""} {
    set driver [get_ports -of_objects $net]
    set bbox [[$block findBTerm $name] getBBox]
    set driver_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set driver_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  } else {
    lassign [pin_position $driver] driver_x driver_y
    set cell [get_cells -of_objects $driver]
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set reach 0
  foreach load $loads {
    lassign [pin_position $load] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set reach_um [expr {max(1.0, [ord::dbu_to_microns $reach])}]
  set density [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15 / $reach_um}]
  set driver_slew [worst_slew $driver]
  set load_slew [worst_slew $loads]
  set wire_slew [expr {sqrt(max(0.0, $load_slew ** 2 - $driver_slew ** 2))}]
  set far [expr {$wire_slew > 0.75 * $margin_slew}]
  set setup [through_slack $driver max ss]
  set stronger [expr {$cell eq "" ? "" : [stronger_master [get_property $cell ref_name]]}]
  set net_db [sta::sta_to_db_net $net]
  set undo {}
  set changed {}
  set action ""

  # Size up the driver
  if {$stronger ne ""} {
    set master [get_property $cell ref_name]
    set input_db [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]]
    replace_cell $cell $stronger
    lappend undo [list replace_cell $cell $master]
    lappend changed $net_db $input_db
    lappend added [[sta::sta_to_db_inst $cell] getName]
    set action "driver sized up to $stronger"
    incr sized
  }

  # Buffer the far loads, or every load beside a driver that can't be sized
  if {$far || $stronger eq ""} {
    set group {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [pin_position $load] x y
      if {!$far || abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2} {
        lappend group $load
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set step [expr {$far ? $fraction : 0.0}]
    set location [list \
      [ord::dbu_to_microns [expr {round($driver_x + $step * ($sum_x / [llength $group] - $driver_x))}]] \
      [ord::dbu_to_microns [expr {round($driver_y + $step * ($sum_y / [llength $group] - $driver_y))}]]]
    insert_buffer -buffer_cell $slew_cell -load_pins $group -location $location -buffer_name slew_eco
    set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $group 0]] \
      -filter "direction == output"]]
    set undo [linsert $undo 0 [list remove_buffers $inst]]
    set output_net [get_nets -of_objects [lindex $group 0]]
    lappend changed $net_db [sta::sta_to_db_net $output_net]
    lappend added [[sta::sta_to_db_inst $inst] getName]
    set action [string trimleft "$action, [llength $group] of [llength $loads] loads buffered by [get_full_name $inst] at $location um" ", "]
    incr buffered

    # Estimate the two segments
    set segments [list [get_full_name [driver_net $driver]] [get_full_name $output_net]]
    foreach segment $segments {
      estimate_wire [get_nets $segment] [expr {$density_margin * $density}]
    }
    sta::delays_invalid
  }

  # Undo a change that costs setup
  set setup_next [through_slack $driver max ss]
  if {$setup_next < $margin_setup && $setup_next < $setup} {
    foreach command $undo {
      {*}$command
    }
    if {[string match *buffered* $action]} {
      estimate_wire [driver_net $driver] $density
      sta::delays_invalid
      incr buffered -1
    }
    if {$stronger ne ""} {
      incr sized -1
    }
    set added [lrange $added 0 end-[llength $undo]]
    puts [format "hold: %s left as it was, setup %.1f ps after %s" $name $setup_next $action]
    lappend left $name
    continue
  }
  lappend touched {*}$changed
  if {[string match *buffered* $action]} {
    lappend estimated {*}$segments
  }
  set new_slew [worst_slew [get_pins -of_objects [get_nets -of_objects $loads] -filter "direction == input"]]
  puts [format "hold: %s slew %.0f ps (driver %.0f ps, %.0f um, %.2f fF/um) %s, setup %s, estimated slew %.0f ps" \
    $name $load_slew $driver_slew $reach_um $density $action \
    [expr {$setup_next < 1e29 ? [format "%.1f ps" $setup_next] : "unconstrained"}] $new_slew]
}

# Estimate the new segments with the platform's wire for the hold repair
# The raised density would make hold look better than it is, and the platform's figure lies under
# every extracted density above.
source $platform/setRC.tcl
foreach segment $estimated {
  est::estimate_parasitic_net [get_nets $segment]
}
sta::delays_invalid
report_corners "hold: slew"
puts "hold: [expr {[llength $slow_nets] - [llength $left]}] slow nets buffered, with $buffered buffers and $sized drivers sized up, [llength $left] left"

# Collect the endpoints under the hold margin at any corner
set endpoints {}
foreach corner $corners {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin_hold -corner $corner] {
    set name [get_full_name [$path_end pin]]
    if {$name ni $endpoints} {
      lappend endpoints $name
    }
  }
}
puts "hold: [llength $endpoints] endpoints within $margin_hold ps"

# Find the worst slack at a pin over the given corners
proc pin_slack {pin side corners} {
  set worst 1e30
  foreach corner $corners {
    foreach path_end [find_timing_paths -to $pin -path_delay $side -corner $corner] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  return $worst
}

# Insert delay cells before each endpoint pin
# Each cell starts at the smallest delay and grows one step at a time, and a fresh cell goes in
# front once the largest is not enough. A step that takes the slow corner's setup slack under its
# margin is undone, and the endpoint keeps what it had before that step.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set max_cells 3
set added_before [llength $added]
set short {}
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    puts "hold: $endpoint is a port, left as it is"
    lappend short $endpoint
    continue
  }
  set hold [pin_slack $pin min $corners]
  set setup [pin_slack $pin max ss]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set chain {}
  set load $pin
  while {$hold < $margin_hold} {
    set inst [lindex $chain end]
    if {$inst ne "" && [set step [lsearch $delay_cells [get_property $inst ref_name]]] < [llength $delay_cells] - 1} {
      set previous [lindex $delay_cells $step]
      replace_cell $inst [lindex $delay_cells $step+1]
      set undo [list replace_cell $inst $previous]
    } elseif {[llength $chain] < $max_cells} {
      lappend touched [sta::sta_to_db_net [get_nets -of_objects $load]]
      insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $load -location $location \
        -buffer_name hold_eco
      set output [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      set inst [get_cells -of_objects $output]
      lappend chain $inst
      set load [get_pins -of_objects $inst -filter "direction == input"]
      set undo [list remove_buffers $inst]
    } else {
      break
    }
    set setup_next [pin_slack $pin max ss]
    if {$setup_next < $margin_setup} {
      {*}$undo
      if {[lindex $undo 0] eq "remove_buffers"} {
        set chain [lrange $chain 0 end-1]
      }
      set hold [pin_slack $pin min $corners]
      break
    }
    set setup $setup_next
    set hold [pin_slack $pin min $corners]
  }
  set names {}
  foreach inst $chain {
    lappend names "[get_full_name $inst] [get_property $inst ref_name]"
    lappend added [[sta::sta_to_db_inst $inst] getName]
  }
  puts [format "hold: %s hold %.1f ps setup %.1f ps after %s" $endpoint $hold $setup [join $names ", "]]
  if {$hold < $margin_hold} {
    lappend short $endpoint
  }
}
report_corners "hold: inserted"
puts "hold: [expr {[llength $added] - $added_before}] delay cells, [llength $short] endpoints still within $margin_hold ps"

# Pass the database on unchanged when nothing was repaired
if {$added eq {}} {
  file copy -force $out_dir/5_3_eco.odb $out_dir/5_4_hold.odb
  puts "hold: nothing to repair, 5_4_hold.odb is a copy of 5_3_eco.odb"
  return
}

# Legalize the new cells only, with every other cell held where it is
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Remove the wires of the changed nets, so that the router connects them afresh
# A net keeps its old wire otherwise, and that wire no longer reaches the moved pin.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# Route the changes, each round in a session of its own
# The router can stop on a pin without an access point (DRT-1231), far from any change, or end with
# violations that its own iterations do not clear. A round that follows in the same session starts
# from the router's unfinished state, so each round reads the unrouted database afresh:
# flow/hold_route.tcl removes the wires of the nets that earlier rounds listed, routes, and finishes
# the stage. A round that fails without listing a new net stops the stage.
write_db $out_dir/5_4_hold_eco.odb
set clear_file $out_dir/5_4_hold_clear.txt
file delete -force $clear_file
set max_rounds 4
proc listed_nets {clear_file} {
  if {![file exists $clear_file]} {
    return 0
  }
  set handle [open $clear_file]
  set count [llength [split [string trim [read $handle]] "\n"]]
  close $handle
  return $count
}
for {set round 1} {1} {incr round} {
  set listed [listed_nets $clear_file]
  set ::env(HOLD_ROUND) $round
  set failed [catch {exec [info nameofexecutable] -no_splash -exit -log $out_dir/5_4_hold_route$round.log \
    flow/hold_route.tcl >@ stdout 2>@ stderr} message]
  if {!$failed} {
    break
  }
  if {[listed_nets $clear_file] == $listed} {
    error "hold: routing round $round failed ($out_dir/5_4_hold_route$round.log): $message"
  }
  if {$round == $max_rounds} {
    error "hold: the router still failed after $round rounds ($clear_file)"
  }
}
puts "hold: routed in round $round"
