# Floorplan of the top

source flow/load.tcl
read_verilog $out_dir/1_synth.v
link_design $level
read_sdc constraints/${level}_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [dict get $settings floorplan]
set margin [dict get $plan margin_um]

# Size of an instance's master, in microns
proc instance_size {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Derive the outline: the bank row on top, the corridor, then the spine as tall as the tag
set banks [dict get $plan banks]
lassign [instance_size [lindex $banks 0]] bank_x bank_y
lassign [instance_size [dict get $plan tag]] tag_x tag_y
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
puts [format "floorplan: die %.2f x %.2f um, bank channels %.2f um, spine %.2f um" \
  $die_x $die_y $channel [expr {$core_y - $bank_y}]]

initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $margin $margin [expr {$margin + $core_x}] [expr {$margin + $core_y}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the banks along the north edge, their pin edges facing the corridor
set x $margin
set bank_bottom [expr {$margin + $core_y - $bank_y}]
foreach bank $banks {
  place_macro -macro_name $bank -location [list $x $bank_bottom] -orientation R0
  dict set spans $bank [list $x [expr {$x + $bank_x}]]
  puts "floorplan: $bank at $x $bank_bottom"
  set x [expr {$x + $bank_x + $channel}]
}

# Place the tag in the south-east corner, its west edge facing the hub
set tag_left [expr {$margin + $core_x - $tag_x}]
place_macro -macro_name [dict get $plan tag] -location [list $tag_left $margin] -orientation R0
puts "floorplan: [dict get $plan tag] at $tag_left $margin"

# Set the write buffer macros in a row along the south edge of the front end, as facing pairs
set buffer [dict get $plan write_buffer]
set x [expr {$margin + [dict get $buffer x_um]}]
set y [expr {$margin + 2.16}]
set index 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [$inst getName] : [continue]}
  }]] {
  lassign [instance_size $inst] width height
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name $inst -location [list $x $y] -orientation $orient
  puts "floorplan: $inst at $x $y $orient"
  set x [expr {$x + $width + ($index % 2 ? [dict get $buffer gap_um] : [dict get $buffer channel_um])}]
  incr index
}

# Cut rows around the blocks and add taps and end caps
lassign [dict get $plan halo_um] halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins by interface along their edges
set pin_plan [dict get $settings pins]
set spine_top [expr {$bank_bottom - [dict get $plan corridor_um]}]
lassign [dict get $pin_plan hub_span] hub_from hub_to
set centre [expr {$die_x / 2}]
foreach group [dict get $pin_plan groups] {
  set names {}
  foreach pattern [dict get $group ports] {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set over [dict get $group over]
  switch -- $over {
    spine {
      set span [list $margin $spine_top]
    }
    centre {
      set span [list [expr {$centre - $channel / 2}] [expr {$centre + $channel / 2}]]
    }
    hub {
      set span [list [expr {$hub_from * $die_x}] [expr {$hub_to * $die_x}]]
    }
    default {
      set span [list [lindex [dict get $spans [lindex $over 0]] 0] [lindex [dict get $spans [lindex $over end]] 1]]
    }
  }
  set region [format "%s:%.2f-%.2f" [dict get $group edge] {*}$span]
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region $region
  puts "floorplan: [llength $names] pins on $region"
}

# Place the links over their bank in bit order, each outgoing bit straight below its incoming bit
set links [dict get $pin_plan links]
lassign [dict get $spans [dict get $links over]] link_from link_to
set pitch [dict get $links pitch_um]
set names {}
foreach {north south} [dict get $links pairs] {
  foreach port [get_ports $north*] {
    lappend names [get_full_name $port]
  }
}
set names [lsort -dictionary $names]
set track [expr {ceil(($link_from + ($link_to - $link_from - $pitch * [llength $names]) / 2 - 0.016) / 0.064)}]
set x [expr {0.016 + 0.064 * $track}]
foreach name $names {
  place_pin -pin_name $name -layer M7 -location [list $x $die_y] -force_to_die_boundary
  foreach {north south} [dict get $links pairs] {
    if {[string match $north\[* $name]} {
      place_pin -pin_name [string map [list $north $south] $name] -layer M7 -location [list $x 0] \
        -force_to_die_boundary
    }
  }
  set x [expr {$x + $pitch}]
}
puts "floorplan: [llength $names] link pins over [dict get $links over], each with its partner below"
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

write_db $out_dir/2_floorplan.odb
