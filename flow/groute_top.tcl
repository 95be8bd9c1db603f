# Global route of the top and repair on its parasitics

source flow/load_corners.tcl
source flow/clock_report.tcl
source flow/links_top.tcl
source flow/fence_top.tcl
read_db $out_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Progress with the time of each step, in a file of its own
# The stage's log is written in blocks, so a step's progress shows there only when the stage ends.
set ::progress_start [clock seconds]
file delete -force $out_dir/5_1_grt.progress
proc progress {message} {
  set handle [open $::out_dir/5_1_grt.progress a]
  puts $handle [format "%s %4d min  %s" [clock format [clock seconds] -format %H:%M:%S] \
    [expr {([clock seconds] - $::progress_start) / 60}] $message]
  close $handle
}
progress "read the tree stage's database"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set route [dict get $settings route]

# Find the partitions and the corridor
set plan [dict get $settings floorplan]
set banks {}
set tag NULL
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $plan bank_master]} {
    lappend banks $inst
  } elseif {$master eq [dict get $plan tag_master]} {
    set tag $inst
  }
}
set tag_box [$tag getBBox]
set corridor_bottom [$tag_box yMax]
set corridor_top [[lindex $banks 0] getBBox]
set corridor_top [$corridor_top yMin]

# Keep signals off M6 over the banks when the settings ask for it
if {[dict get $route m6_over_banks] eq "false"} {
  foreach bank $banks {
    set box [$bank getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "grt: M6 closed over the banks"
}

# Route signals from M2 up, since M1 holds the cell pins, and the clock from M4
# Each layer keeps the share of its tracks that the settings give it for pin access and the
# router's detours. M6 and M7 reach no cell pins, so they keep few.
set top [lindex [dict get $route layers] 1]
set_routing_layers -signal M2-$top -clock M4-$top
dict for {layer share} [dict get $route adjustment] {
  set_global_routing_layer_adjustment $layer $share
}
set iterations [dict get $route congestion_iterations]

# Route
file delete -force $out_dir/grt_congestion.rpt $out_dir/grt_congestion_repair.rpt
pin_access
progress "pin access"
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $out_dir/grt_congestion.rpt
estimate_parasitics -global_routing
progress "routed"

# Balance the leaves again on the routed clock wires
# The tree stage balanced the leaves on placement estimates; on the routed clock wires their mean
# arrivals spread from 537.1 to 679.8 ps at SS (place-top-m5's tree). The tree is released for the
# delay cells and kept from repair again after them.
# Delay cells go in on placement estimates, and the incremental route takes their nets up once,
# when the round is legalized: with the global route's parasitics loaded, every insert_buffer
# rerouted the dirty nets at once (est::IncrementalParasiticsGuard calling
# GlobalRouter::updateDirtyRoutes), and the first round of about 600 cells had not ended after
# 25 minutes. The round's arrivals are read before the cells go in, on the routed wires.
source flow/balance.tcl
proc open_balance {} {
  estimate_parasitics -placement
  global_route -start_incremental
}
proc legalize_balance {} {
  fence_strays [ord::get_db_block]
  detailed_placement -max_displacement {60 200}
  global_route -end_incremental -congestion_iterations $::iterations -allow_congestion
  progress "balance: placement legalized and rerouted"
}
release_clock_tree $block
balance_leaves grt -global_routing
protect_clock_tree $block
estimate_parasitics -global_routing
report_corners "grt: balanced"
progress "balanced"

# Read the constraints again on the routed clock wires
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when
# it is read; picked before the wires had parasitics, it stood 13 ps off the mean in a bank.
read_sdc constraints/${level}_func.sdc
report_corners "grt: routed"

# Reroute the nets that a repair changed
proc route_changes {} {
  global block settings
  fence_links $block [dict get $settings pins links pairs]
  fence_strays $block
  global_route -start_incremental
  set clock_cells [lock_clock_cells $block]
  detailed_placement -max_displacement {60 200}
  unlock_cells $clock_cells
  global_route -end_incremental -congestion_iterations $::iterations -allow_congestion \
    -congestion_report_file $::out_dir/grt_congestion_repair.rpt
}

# Repair slew, capacitance and fanout on the routed wires, scan_en's too
unset_case_analysis [get_ports scan_en]
limit_fanout
repair_design
set_case_analysis 0 [get_ports scan_en]
progress "repaired slew, capacitance and fanout"
route_changes
progress "rerouted"

# Repair setup and hold at both corners, setup on every violating endpoint as after the clock tree
# The hold margin is the tree stage's 10 ps: that stage already inserts about 10,000 hold buffers,
# and each round of hold repair on the top takes half an hour.
estimate_parasitics -global_routing
repair_setup_hold {-repair_tns 100 -skip_pin_swap -max_buffer_percent 40 -max_iterations 1000 -verbose} {-hold_margin 10 -max_buffer_percent 40 -verbose}
progress "repaired setup and hold"
route_changes
progress "rerouted"

# Route every net afresh
# The incremental routes after repair leave detours that a full route avoids: in slc_bank's
# route-10 a net to flops 64 um away took 56 fF of wire after them, and 15 fF routed afresh.
file delete -force $out_dir/grt_congestion_repair.rpt
grt::clear
global_route -congestion_iterations $iterations -allow_congestion \
  -congestion_report_file $out_dir/grt_congestion_repair.rpt
progress "routed afresh"

# Report
estimate_parasitics -global_routing
report_corners "grt: repaired"
report_clock_tree "grt: repaired"
set report $out_dir/grt_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# Name the area that a point lies in
proc area_of {x y} {
  global banks tag corridor_bottom corridor_top tag_box
  foreach inst [concat $banks $tag] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return "over [$inst getName]"
    }
  }
  if {$y >= $corridor_bottom && $y <= $corridor_top} {
    return [expr {$x < [$tag_box xMin] ? "corridor west of [$tag getName]" : "corridor above [$tag getName]"}]
  }
  if {$y > $corridor_top} {
    return "bank channels"
  }
  return "spine"
}

# Sum the overflow of the congested cells by area and direction, from the last incremental route
# The router's report names the direction of each congested cell but no layer, and it is written
# only when some congestion is left.
set text ""
if {[file exists $out_dir/grt_congestion_repair.rpt]} {
  set handle [open $out_dir/grt_congestion_repair.rpt]
  set text [read $handle]
  close $handle
}
set overflow {}
foreach {match direction amount x0 y0 x1 y1} [regexp -all -inline \
    {violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:\d+ usage:\d+ overflow:(\d+)\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
  set key "[area_of [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]] [string tolower $direction]"
  dict incr overflow $key $amount
}
puts "grt: overflow by area and direction, [dict size $overflow] areas"
dict for {key amount} $overflow {
  puts [format "grt:   %-40s %6d" $key $amount]
}

# Count the nets that use M6 over each partition and the tracks through the corridor's east end
set over {}
set crossing {}
set cut [$tag_box xMin]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= $cut && [$box xMax] >= $cut && $middle >= [$tag_box yMin] && $middle <= $corridor_top} {
      set area [expr {$middle > $corridor_bottom ? "in the corridor" : "over [$tag getName]"}]
      if {"$area $layer" ni $seen} {
        lappend seen "$area $layer"
        dict incr crossing "$layer $area"
      }
    }
    if {[$guide getLayer] ne $m6} {
      continue
    }
    foreach inst [concat $banks $tag] {
      set inst_box [$inst getBBox]
      if {[$box xMax] > [$inst_box xMin] && [$box xMin] < [$inst_box xMax] &&
          [$box yMax] > [$inst_box yMin] && [$box yMin] < [$inst_box yMax] && [$inst getName] ni $seen} {
        lappend seen [$inst getName]
        dict incr over [$inst getName]
      }
    }
  }
}
foreach inst [concat $banks $tag] {
  set count [expr {[dict exists $over [$inst getName]] ? [dict get $over [$inst getName]] : 0}]
  puts [format "grt: %d nets on M6 over %s" $count [$inst getName]]
}
dict for {key count} $crossing {
  puts [format "grt: %d nets cross the west edge of %s on %s" $count [$tag getName] $key]
}

# Report the partition boundaries on the routed estimate
set boundary_stage grt
source flow/boundary_top.tcl

progress "reported"
write_db $out_dir/5_1_grt.odb
