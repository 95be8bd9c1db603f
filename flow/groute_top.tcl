# Global route of the top

source flow/load.tcl
read_db $out_dir/4_5_place.odb
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]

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

# Keep signals off M6 over the banks, where it carries only the grid's via stacks
# M6 over the tag stays open: the corridor at its west edge can't carry the bank and snoop buses alone.
foreach bank $banks {
  set box [$bank getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Route from M2 up, since M1 holds the cell pins
lassign [dict get $settings route layers] bottom top
set_routing_layers -signal M2-$top -clock M2-$top
set_global_routing_layer_adjustment M2-$top [dict get $settings route adjustment]
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $out_dir/groute_congestion.rpt

# Name the area that a point lies in
proc area_of {x y} {
  upvar banks banks tag tag corridor_bottom corridor_bottom corridor_top corridor_top tag_box tag_box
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

# Sum the overflow of the congested cells by area and layer
set handle [open $out_dir/groute_congestion.rpt]
set text [read $handle]
close $handle
set overflow {}
set layer_of {}
foreach {match x0 y0 x1 y1 layer} [regexp -all -inline \
    {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $text] {
  set key "[area_of [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]] $layer"
  dict incr overflow $key
}
puts "groute: congested cells by area and layer"
dict for {key count} $overflow {
  puts [format "groute:   %-40s %6d" $key $count]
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
  puts [format "groute: %d nets on M6 over %s" $count [$inst getName]]
}
dict for {key count} $crossing {
  puts [format "groute: %d nets cross the west edge of %s on %s" $count [$tag getName] $key]
}

# Report timing on the routed estimate, and the partition boundaries
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
set boundary_stage groute
source flow/boundary_top.tcl

write_db $out_dir/5_groute.odb
