# Clock tree and timing repair at the slow and fast corners

source flow/load_corners.tcl
source flow/clock_report.tcl
read_db $out_dir/4_5_place.odb
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
global_connect
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Detach the macros' clock pins
# The tree builder gives macros a tree of their own, clocked apart from the registers that
# talk to them, so their pins are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins detached"

# Clone each clock gate beside its registers
# A gate's registers spread over the whole bank, and its enable comes from the command port. With
# one gate ahead of a subtree, the gate is clocked a subtree's delay before its registers, which
# the enable path loses, and the subtrees of the gates skew the registers apart. A clone for each
# group of nearby registers makes the gates the tree's sinks and drives the registers directly.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set group_size 8
proc split_group {sinks size} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && max($width, $height) <= 10 * $dbu} {
    return [list $sinks]
  }

  # Cut at a gap of more than 8 um first, so that no group spans a macro
  foreach index {1 2} {
    set sorted [lsort -integer -index $index $sinks]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set step [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$step > 8 * $dbu} {
        return [concat [split_group [lrange $sorted 0 [expr {$i - 1}]] $size] \
          [split_group [lrange $sorted $i end] $size]]
      }
    }
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_group [lrange $sorted $half end] $size]]
}
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }

  # Group the registers by halving their spread along its longer side
  set members [split_group $sinks $group_size]

  # Make a clone for each group, on the gate's clock, enable and test enable
  set name [$gate getName]
  set k 0
  foreach group $members {
    set clone [odb::dbInst_create $block $gate_master ${name}_clone$k]
    set net [odb::dbNet_create $block [$gated getName]_clone$k]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
    incr k
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
}
global_connect
detailed_placement
puts "cts: $clones clock gates after cloning"

# Split the clock into one root for each column of the partition
# No wire can cross a macro on M4, so a tree that branches over the macros detours through the
# bands, and the global route clocked some registers 200 ps late. Each column gets a root buffer at
# its foot and a tree of its own, fed from the clock port along the south edge.
set clock_net [[$block findBTerm clk] getNet]
set tree_nets [list [$clock_net getName]]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set columns [expr {[dict exists $settings clock columns] ? [dict get $settings clock columns] : 1}]
if {$columns > 1} {
  set tree_nets {}
  set width [expr {double([$core dx]) / $columns}]
  for {set k 0} {$k < $columns} {incr k} {
    set root [odb::dbInst_create $block $root_master clkroot_$k]
    set net [odb::dbNet_create $block clk_column_$k]
    $net setSigType CLOCK
    [$root findITerm A] connect $clock_net
    [$root findITerm Y] connect $net
    $root setLocation [expr {round([$core xMin] + ($k + 0.5) * $width)}] [expr {[$core yMin] + 2 * $dbu}]
    $root setPlacementStatus PLACED
    lappend tree_nets [$net getName]
  }
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clkroot_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set k [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $width)))}]
    $iterm disconnect
    $iterm connect [$block findNet clk_column_$k]
  }
  global_connect
  detailed_placement
  puts "cts: clock split into $columns column roots"
}

# Build the tree from BUFx12 buffers on the clock nets alone, with the gates as its sinks
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -buf_list BUFx12f_ASAP7_75t_L \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -balance_levels -repair_clock_nets

# Find the net of the tree that a clock buffer hangs from, through the tree's own buffers
proc tree_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set parent [$driver getInst]
    if {![string match BUF* [[$parent getMaster] getName]] || ![string match *buf_* [$parent getName]]} {
      return $net
    }
    set net [[$parent findITerm A] getNet]
  }
}

# Collect the leaf nets that clock registers or clock gates, with the clock net that each descends from
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers 0
  foreach sink [$output getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves [list $inst $output [[tree_root $inst] getName]]
  }
}

# Hang each macro clock pin on a buffer of its own beside the pin, fed from the nearest leaf net
# of its clock net. The nearest leaves feed the clock gates, so the macros are clocked about a gate
# and a subtree ahead of the registers: their read data gains that time, and their inputs meet the
# macros' hold time without delay buffers.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst output leaf_root
    if {$leaf_root ne $root && $leaf_root ni $tree_nets} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of $root for [[$iterm getInst] getName]"
  }
  lassign $best leaf_inst leaf_net
  set macro_box [[$iterm getInst] getBBox]
  set west [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])}]
  set x [expr {$west ? $pin_x - 3 * $dbu : $pin_x + 2 * $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: [[$iterm getInst] getName] clk through clkbuf_macro_$count from %s, %.1f um away" \
    [$leaf_net getName] [expr {double($best_distance) / $dbu}]]
  incr count
}
global_connect
detailed_placement

# Balance the leaves of the tree
# The builder's own delay model leaves the leaf buffers up to 100 ps apart in the timer (those near
# the south edge late), and the clock gates below them add to that.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source flow/balance.tcl
proc legalize_balance {} {
  detailed_placement
}
balance_leaves cts -placement

# Time against the built tree; the SDC then sets the port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
estimate_parasitics -placement
report_corners "cts: built"
report_clock_tree "cts: built"

# Buffer the enables of the cloned gates, then repair setup and hold at both corners, with a
# hold margin for the routing to come
# scan_en is freed from its case analysis while the electrical limits are repaired, since the
# clones' test enables hang on its placed buffers and a constant net has no slew in the timer.
# The tree is kept from repair, as at the top (protect_clock_tree in flow/balance.tcl).
protect_clock_tree [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
limit_fanout
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup_hold {-skip_pin_swap -max_buffer_percent 40 -verbose} {-hold_margin 10 -max_buffer_percent 40 -verbose}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_corners "cts: repaired"
report_clock_tree "cts: repaired"
set report $out_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

release_clock_tree [ord::get_db_block]
write_db $out_dir/5_cts.odb
