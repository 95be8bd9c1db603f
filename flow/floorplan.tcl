# Floorplan of a partition

source flow/load.tcl
read_verilog $out_dir/1_synth.v
link_design $level
read_sdc constraints/${level}_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [dict get $settings floorplan]
set margin [dict get $plan margin_um]
lassign [dict get $plan halo_um] halo_x halo_y
set band [dict get $plan band_um]

# Measure the standard cells, with the flops at their scan size
set flop_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {([$scan_master getWidth] - [$flop_master getWidth]) * [$flop_master getHeight]}]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set cell_area [expr {($cell_area + $flops * $scan_growth) / $dbu / $dbu}]

# Size of a macro master, in microns
proc macro_size {name} {
  set master [[ord::get_db_block] findInst $name]
  if {$master eq "NULL"} {
    error "floorplan: no instance $name"
  }
  set master [$master getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Lay out the columns for a trial size of the solved dimension
# Returns the core size, the macro places and the free area left after macros and halos.
proc layout {plan unknown} {
  upvar margin margin halo_x halo_x halo_y halo_y band band
  set solve [dict get $plan solve]
  set south [expr {$solve eq "south_um" ? $unknown : [dict get $plan south_um]}]
  set x $margin
  set places {}
  set blocked {}
  set top 0.0
  foreach column [dict get $plan columns] {
    if {[dict exists $column channel]} {
      set x [expr {$x + ($solve eq "channel_um" ? $unknown : [dict get $plan channel_um])}]
      continue
    }
    if {[dict exists $column logic]} {
      set x [expr {$x + ($solve eq "logic_um" ? $unknown : [dict get $plan logic_um])}]
      continue
    }
    set orient [dict get $column orient]
    set y [expr {$margin + $south}]
    set width 0.0
    foreach name [dict get $column instances] {
      lassign [macro_size $name] width height
      lappend places [list $name $x $y $orient]
      set y_top [expr {$y + $height}]
      set y [expr {$y_top + $band}]
    }
    set top [expr {max($top, $y_top)}]
    set pins_west [expr {$orient in {R0 MX}}]
    set x0 [expr {$x - ($pins_west ? $halo_x : 0)}]
    set x1 [expr {$x + $width + ($pins_west ? 0 : $halo_x)}]
    lappend blocked [list $x0 [expr {$margin + $south}] $x1 $y_top]
    set x [expr {$x + $width}]
  }
  set core_x1 [expr {$margin + ceil(($x - $margin) / 0.054 - 1e-6) * 0.054}]
  if {[dict exists $plan height_um]} {
    set core_y1 [expr {[dict get $plan height_um] - $margin}]
  } else {
    set core_y1 [expr {$top + [dict get $plan north_um]}]
  }
  set core_y1 [expr {$margin + ceil(($core_y1 - $margin) / 0.27 - 1e-6) * 0.27}]
  set free [expr {($core_x1 - $margin) * ($core_y1 - $margin)}]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y0 > $margin} {
      set y0 [expr {$y0 - $halo_y}]
    }
    if {$y1 < $core_y1} {
      set y1 [expr {$y1 + $halo_y}]
    }
    set x0 [expr {max($x0, $margin)}]
    set x1 [expr {min($x1, $core_x1)}]
    set free [expr {$free - ($x1 - $x0) * ($y1 - $y0)}]
  }
  return [list $core_x1 $core_y1 $places $free]
}

# Solve the free dimension for the target utilization
set utilization [dict get $plan utilization]
set needed [expr {$cell_area / $utilization}]
set free_0 [lindex [layout $plan 10.0] 3]
set free_1 [lindex [layout $plan 20.0] 3]
set unknown [expr {10.0 + 10.0 * ($needed - $free_0) / ($free_1 - $free_0)}]
if {[dict get $plan solve] eq "south_um"} {
  # Start each macro row on a multiple of 2.16 um, where the M4 tracks and the rows meet.
  set unknown [expr {ceil(($margin + $unknown) / 2.16) * 2.16 - $margin}]
} else {
  set unknown [expr {ceil($unknown / 0.054) * 0.054}]
}
lassign [layout $plan $unknown] core_x1 core_y1 places free
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
puts [format "floorplan: standard cells %.1f um2 with %d flops at scan size" $cell_area $flops]
puts [format "floorplan: %s %.2f um, die %.2f x %.2f um, free core %.1f um2, utilization %.1f%%" \
  [dict get $plan solve] $unknown $die_x1 $die_y1 $free [expr {100.0 * $cell_area / $free}]]

# Build the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $margin $margin $core_x1 $core_y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the macros
foreach place $places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  puts "floorplan: $name at $x $y $orient"
}

# Keep cells out of the band between the macro rows
# No signal can cross a macro on M2 or M4, so the nets that join the two channel columns cross in the
# band. Its rows are removed, which leaves it to those nets.
if {$band > 0} {
  set rows {}
  foreach place $places {
    lassign $place name x y orient
    lassign [macro_size $name] width height
    dict lappend rows $y [expr {$y + $height}]
  }
  set bottoms [lsort -real [dict keys $rows]]
  for {set i 1} {$i < [llength $bottoms]} {incr i} {
    set y0 [expr {round([tcl::mathfunc::max {*}[dict get $rows [lindex $bottoms [expr {$i - 1}]]]] * $dbu)}]
    set y1 [expr {round([lindex $bottoms $i] * $dbu)}]
    set removed 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
    puts [format "floorplan: band from %.2f to %.2f um, %d rows removed" \
      [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] $removed]
  }
}

# Cut rows around the macros and add taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins by group along their edges
set pin_plan [dict get $settings pins]
set placed {}
foreach group [dict get $pin_plan groups] {
  set names {}
  foreach pattern [dict get $group ports] {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name in $placed} {
        continue
      }
      if {[dict exists $group bits]} {
        lassign [dict get $group bits] low high
        if {![regexp {\[(\d+)\]$} $name -> bit] || $bit < $low || $bit > $high} {
          continue
        }
      }
      lappend names $name
    }
  }
  set names [lsort -dictionary $names]
  lassign [dict get $group span] from to
  set edge [dict get $group edge]
  set length [expr {$edge in {bottom top} ? $die_x1 : $die_y1}]
  set region [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
  set_io_pin_constraint -pin_names $names -region $region
  lappend placed {*}$names
  puts "floorplan: [llength $names] pins on $region"
}
set layers [dict get $pin_plan layers]
place_pins -hor_layers [dict get $layers horizontal] -ver_layers [dict get $layers vertical]

write_db $out_dir/2_floorplan.odb
