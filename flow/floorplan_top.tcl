# Floorplan of the top

source flow/load.tcl
read_verilog $out_dir/1_synth.v
link_design $level
read_sdc constraints/${level}_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [dict get $settings floorplan]
set margin [dict get $plan margin_um]

# Find the instances of a master, in name order
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Size of an instance's master, in microns
proc instance_size {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Find the partitions by their masters
set banks [instances_of [dict get $plan bank_master]]
set tag [instances_of [dict get $plan tag_master]]
if {[llength $banks] != 4 || [llength $tag] != 1} {
  error "floorplan: expected four banks and one tag, found [llength $banks] and [llength $tag]"
}
puts "floorplan: banks $banks, tag $tag"

# Derive the outline: the bank row on top, the corridor, then the spine as tall as the tag
lassign [instance_size [lindex $banks 0]] bank_x bank_y
lassign [instance_size $tag] tag_x tag_y
set core_y [expr {$bank_y + [dict get $plan corridor_um] + $tag_y}]
set core_y [expr {ceil($core_y / 0.27) * 0.27}]
set die_y [expr {$core_y + 2 * $margin}]
set die_x [expr {[dict get $plan aspect] * $die_y}]
set core_x [expr {floor(($die_x - 2 * $margin) / 0.054) * 0.054}]
set die_x [expr {$core_x + 2 * $margin}]
set channel [expr {($core_x - [llength $banks] * $bank_x) / ([llength $banks] - 1)}]
if {$channel > [dict get $plan max_channel_um]} {
  error [format "floorplan: bank channels of %.2f um exceed the limit" $channel]
}
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), bank channels %.2f um, spine %.2f um" \
  $die_x $die_y [expr {$die_x / $die_y}] $channel [expr {$core_y - $bank_y}]]

initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $margin $margin [expr {$margin + $core_x}] [expr {$margin + $core_y}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the banks along the north edge, their pin edges facing the corridor
set x $margin
set bank_bottom [expr {$margin + $core_y - $bank_y}]
foreach bank $banks {
  place_macro -macro_name $bank -location [list $x $bank_bottom] -orientation R0
  dict set spans $bank [list $x [expr {$x + $bank_x}]]
  puts [format "floorplan: %s at %.3f %.3f" $bank $x $bank_bottom]
  set x [expr {$x + $bank_x + $channel}]
}

# Place the tag in the south-east corner, its west edge facing the hub
set tag_left [expr {$margin + $core_x - $tag_x}]
set tag_top [expr {$margin + $tag_y}]
place_macro -macro_name $tag -location [list $tag_left $margin] -orientation R0
puts [format "floorplan: %s at %.3f %.3f, corridor %.2f to %.2f um" $tag $tag_left $margin $tag_top $bank_bottom]

# Name the spans that pin groups refer to
set centre [expr {$die_x / 2}]
lassign [dict get $settings pins hub_span] hub_from hub_to
dict set spans spine [list $margin $bank_bottom]
dict set spans corridor [list $tag_top $bank_bottom]
dict set spans centre [list [expr {$centre - $channel / 2}] [expr {$centre + $channel / 2}]]
dict set spans hub [list [expr {$hub_from * $die_x}] [expr {$hub_to * $die_x}]]

# Set the write buffer macros in a row along the south edge of the front end, as facing pairs
set buffer [dict get $plan write_buffer]
set x [expr {$margin + [dict get $buffer x_um]}]
set y [expr {$margin + 2.16}]
set index 0
foreach inst [instances_of [dict get $buffer master]] {
  lassign [instance_size $inst] width height
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name $inst -location [list $x $y] -orientation $orient
  puts [format "floorplan: %s at %.2f %.2f %s" $inst $x $y $orient]
  set x [expr {$x + $width + ($index % 2 ? [dict get $buffer gap_um] : [dict get $buffer channel_um])}]
  incr index
}

# Cut rows around the blocks and add taps and end caps
lassign [dict get $plan halo_um] halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Take the rows out of the channels between the banks
# The channels carry the top's wires only. Global placement pulled the gate that drives
# snp_req_cores to the north end of a channel, 200 um from its skid registers (-169.9 ps after
# placement), and placement blockages there made it diverge (GPL-0307).
set channel_boxes {}
set previous {}
foreach bank $banks {
  if {$previous ne ""} {
    lassign [dict get $spans $previous] from_x left
    lassign [dict get $spans $bank] right to_x
    lappend channel_boxes [list [expr {round($left * $dbu)}] [expr {round($bank_bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round(($margin + $core_y) * $dbu)}]]
  }
  set previous $bank
}
proc in_channel {box boxes} {
  foreach channel $boxes {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

# Keep the rows at the north end of the channel east of the links' bank for a link island
# The settings name an island only for a trial. With one buffer there for each incoming link bit,
# the global route still read 1.79 ns of slew at the first stage (runs/top_route11.rst), since one
# island leaves about 300 um of wire to the fence.
set link_plan [dict get $settings pins links]
set island_box {}
if {[dict exists $link_plan island]} {
  set island [dict get $link_plan island]
  set island_left [lindex [dict get $spans [dict get $link_plan over]] 1]
  set island_box [list [expr {round($island_left * $dbu)}] \
    [expr {round(($margin + $core_y - [dict get $island height_um]) * $dbu)}] \
    [expr {round(($island_left + $channel) * $dbu)}] [expr {round(($margin + $core_y) * $dbu)}]]
}

set removed_rows 0
foreach row [$block getRows] {
  if {$island_box ne "" && [in_channel [$row getBBox] [list $island_box]]} {
    continue
  }
  if {[in_channel [$row getBBox] $channel_boxes]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
set removed_taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [in_channel [$inst getBBox] $channel_boxes] &&
      !($island_box ne "" && [in_channel [$inst getBBox] [list $island_box]])} {
    odb::dbInst_destroy $inst
    incr removed_taps
  }
}
puts "floorplan: $removed_rows rows and $removed_taps taps taken out of the bank channels"

source flow/links_top.tcl
if {$island_box ne ""} {
  # Put a buffer for each incoming link bit in the island, fixed, and keep other cells out
  # Each row of the island takes a few buffers spread along it, so that every pin has room for its
  # wires. The island is no fence, since check_placement stopped on a vector range error with a region
  # there, and a hard blockage fails check_placement on every cell in it. The buffers are placed here,
  # and fixed fillers take the island's other sites, so that no other cell can be placed there.
  set driver [[ord::get_db] findMaster [dict get $island driver]]
  set island_rows {}
  foreach row [$block getRows] {
    if {[in_channel [$row getBBox] [list $island_box]]} {
      lappend island_rows $row
    }
  }
  set island_ports [get_ports [dict get $island ports]]
  set per_row [expr {int(ceil(double([llength $island_ports]) / [llength $island_rows]))}]
  set site [[[lindex $island_rows 0] getSite] getWidth]
  set count 0
  foreach port $island_ports {
    set row [lindex $island_rows [expr {$count / $per_row}]]
    set row_box [$row getBBox]
    set slots [expr {([$row_box dx] - 2 * [$driver getWidth]) / $site}]
    set x [expr {[$row_box xMin] + [$driver getWidth] + $site * (($count % $per_row) * $slots / $per_row)}]
    set loads [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
    insert_buffer -buffer_cell [dict get $island driver] -load_pins $loads \
      -buffer_name link_island_$count -net_name link_island_net_$count
    set buffer [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$row_box yMin]
    $buffer setPlacementStatus LOCKED
    incr count
  }

  # Fill the island's other sites with fixed fillers
  set fillers 0
  foreach row $island_rows {
    set row_box [$row getBBox]
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] == [$row_box yMin] && [$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set x [$row_box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $span from to
      while {$x < $from} {
        set master [expr {$from - $x >= 2 * $site ? "FILLER_ASAP7_75t_R" : "FILLERxp5_ASAP7_75t_R"}]
        set filler [odb::dbInst_create $block [[ord::get_db] findMaster $master] link_island_fill_$fillers]
        $filler setOrient [$row getOrient]
        $filler setLocation $x [$row_box yMin]
        $filler setPlacementStatus LOCKED
        set x [expr {$x + [[$filler getMaster] getWidth]}]
        incr fillers
      }
      set x [expr {max($x, $to)}]
    }
  }
  puts [format "floorplan: %d link buffers and %d fillers in the island %.2f-%.2f x %.2f-%.2f um, %d a row" $count $fillers \
    [expr {[lindex $island_box 0] / double($dbu)}] [expr {[lindex $island_box 2] / double($dbu)}] \
    [expr {[lindex $island_box 1] / double($dbu)}] [expr {[lindex $island_box 3] / double($dbu)}] $per_row]
}

# Fence the link stages in the spine under their crossing, west of the tag
lassign [dict get $spans [dict get $link_plan over]] link_from link_to
# The fence takes only the rows that the settings give it below the corridor: as tall as the tag
# (96 um), it held about 200 um2 of link cells in 6,240 um2 that the rest of the top's logic could
# not use, while that logic stood packed west of it (place-top-18).
set link_right [expr {min($link_to, $tag_left - $halo_x)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set link_rows [expr {int(floor([dict get $link_plan fence_height_um] * $dbu / $row_height))}]
set link_bottom [expr {max(round($margin * $dbu), round($tag_top * $dbu) - $link_rows * $row_height)}]
set region [odb::dbRegion_create $block link_stages]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($link_from * $dbu)}] $link_bottom \
  [expr {round($link_right * $dbu)}] [expr {round($tag_top * $dbu)}]
odb::dbGroup_create $region link_stages
fence_links $block [dict get $link_plan pairs]
puts [format "floorplan: link stages fenced in %.2f-%.2f x %.2f-%.2f um" $link_from $link_right \
  [expr {$link_bottom / double($dbu)}] $tag_top]

# Names of the ports that match a list of patterns, in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Place pins evenly on a layer's tracks along the north or south edge, centred in a span
proc place_row {names edge from to layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [$grid getGridX]
  set origin [expr {double([lindex $tracks 0]) / $dbu}]
  set track [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set steps [expr {max(2, int(floor(($to - $from) / [llength $names] / $track)))}]
  set pitch [expr {$steps * $track}]
  set start [expr {($from + $to - $pitch * ([llength $names] - 1)) / 2}]
  set start [expr {$origin + $track * round(($start - $origin) / $track)}]
  set y [expr {$edge eq "top" ? double([[$block getDieArea] yMax]) / $dbu : 0}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return [list $start [expr {$x - $pitch}] $pitch]
}

# Span of a pin group along its edge: a named span, or from the first bank listed to the last
proc group_span {spans over} {
  if {[llength $over] == 1} {
    return [dict get $spans $over]
  }
  return [list [lindex [dict get $spans [lindex $over 0]] 0] [lindex [dict get $spans [lindex $over end]] 1]]
}

# Place the links over their bank in bit order, each outgoing bit straight below its incoming bit
# The links follow each other from west to east in the settings' order, so that the incoming link
# (fab_s_in) stands over the link fence, which ends at u_tag's west edge. In dictionary order
# fab_s_in stood east of fab_n_out, over the fence's east end and u_tag, and its wires from the
# port's BUFx4 ran 220 to 300 um to their registers (-304.2 ps at SS in grt-top-11); an outgoing
# link's wire is driven by a buffer that repair sizes, and fab_n_out had 190 ps to spare on
# cts-top-11's database with placement parasitics.
set names {}
foreach {north south} [dict get $link_plan pairs] {
  lappend names {*}[port_names [list $north*]]
}
lassign [place_row $names top {*}[dict get $spans [dict get $link_plan over]] M7] first last pitch
foreach {north south} [dict get $link_plan pairs] {
  foreach name [port_names [list $north*]] {
    set partner [string map [list $north $south] $name]
    set pin [[$block findBTerm $name] getBPins]
    set x [expr {double([[$pin getBBox] xCenter]) / $dbu}]
    place_pin -pin_name $partner -layer M7 -location [list $x 0] -force_to_die_boundary
  }
}
puts [format "floorplan: %d link pins at %.3f um pitch from %.2f to %.2f um, each with its partner below" \
  [llength $names] $pitch $first $last]

# Place the north groups on M7 over their banks, the others by the pin placer on their edge
set pin_plan [dict get $settings pins]
foreach group [dict get $pin_plan groups] {
  set names [port_names [dict get $group ports]]
  set span [group_span $spans [dict get $group over]]
  set edge [dict get $group edge]
  if {$edge eq "top"} {
    lassign [place_row $names top {*}$span [lindex [dict get $group layers] 0]] first last pitch
    puts [format "floorplan: %d pins on top %.2f-%.2f at %.3f um pitch" [llength $names] $first $last $pitch]
  } else {
    set region [format "%s:%.2f-%.2f" $edge {*}$span]
    set_io_pin_constraint -pin_names $names -region $region
    puts "floorplan: [llength $names] pins on $region"
  }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# Report the top's own area
set core_area [expr {$core_x * $core_y}]
set partition_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] && [dict exists [dict get $settings partitions] [$master getName]]} {
    set partition_area [expr {$partition_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set own_area [expr {$core_area - $partition_area}]
puts [format "floorplan: core %.0f um2, partitions %.0f um2, own area %.0f um2, cells and buffers %.0f um2, utilization %.1f%%" \
  $core_area $partition_area $own_area $cell_area [expr {100 * $cell_area / $own_area}]]

write_db $out_dir/2_floorplan.odb
