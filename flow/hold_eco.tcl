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

# Pass the database on unchanged when every endpoint has its margin
if {$endpoints eq {}} {
  file copy -force $out_dir/5_3_eco.odb $out_dir/5_4_hold.odb
  puts "hold: nothing to repair, 5_4_hold.odb is a copy of 5_3_eco.odb"
  return
}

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

# Open the global route for changes, with the layers of the routing stages
set top_layer [lindex [dict get $settings route layers] 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

# Free the filler sites for the new cells
remove_fillers

# Insert delay cells before each endpoint pin
# Each cell starts at the smallest delay and grows one step at a time, and a fresh cell goes in
# front once the largest is not enough. A step that takes the slow corner's setup slack under its
# margin is undone, and the endpoint keeps what it had before that step.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set max_cells 3
set added {}
set touched {}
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
puts "hold: [llength $added] delay cells, [llength $short] endpoints still within $margin_hold ps"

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

# Route the changes
# The router can stop on a pin without an access point (DRT-1231) far from any change, and its
# error names no pin. slc_tag's route-5 stopped so twice, once with the wires of the new cells'
# neighbours removed, so every signal wire is then removed and the design is routed again on its
# guides.
set drc_report $out_dir/5_4_hold_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "hold: router stopped on a pin without access ($message), routing every signal net again"
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "hold: $cleared wires removed"
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
}

# Stop when the router leaves violations, so that no later stage builds on them
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  error "hold: detailed routing left $violations violations ($drc_report)"
}

# Check antennas by the technology's rules
check_antennas -report_file $out_dir/5_4_hold_antenna.rpt

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $out_dir/5_4_hold.odb
