# Clock tree of the top and timing repair at the slow and fast corners

source flow/load_corners.tcl
source flow/clock_report.tcl
source flow/links_top.tcl
source flow/fence_top.tcl
read_db $out_dir/4_5_place.odb
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
global_connect
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Detach the partitions' and the macros' clock pins
# The tree builder would give each block a subtree of its own. The partitions get a branch of their
# own after the tree, and the write buffer macros are hung on the register tree.
set partitions [dict get $settings partitions]
set partition_pins {}
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $partitions [[$inst getMaster] getName]]} {
    lappend partition_pins $iterm
  } else {
    lappend macro_clocks [list $iterm [$clock_net getName]]
  }
}
foreach iterm [concat $partition_pins [lmap entry $macro_clocks {lindex $entry 0}]] {
  $iterm disconnect
}
puts "cts: [llength $partition_pins] partition and [llength $macro_clocks] macro clock pins detached"

# Clone each clock gate beside its registers
# A gate's registers spread over a wide area, and its enable comes from far away. With one gate
# ahead of a subtree, the gate is clocked a subtree's delay before its registers, which the enable
# path loses. A clone for each group of nearby registers makes the gates the tree's sinks.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set group_size 12
proc split_group {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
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

  # Make a clone for each group, on the gate's clock, enable and test enable
  set name [$gate getName]
  set k 0
  foreach group [split_group $sinks $group_size] {
    set clone [odb::dbInst_create $block $gate_master ${name}_clone$k]
    set net [odb::dbNet_create $block [$gated getName]_clone$k]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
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
fence_strays $block
detailed_placement -max_displacement {60 200}
puts "cts: $clones clock gates after cloning"

# Build the register tree from BUFx12 buffers on the clock port's net
repair_clock_inverters
clock_tree_synthesis -clk_nets [$clock_net getName] -buf_list BUFx12f_ASAP7_75t_L \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 -balance_levels -repair_clock_nets

# Collect the leaf buffers that clock registers or clock gates
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach sink [$output getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK"} {
      lappend leaves $inst
      break
    }
  }
}

# Hang each macro clock pin on a buffer of its own beside the pin, fed from the nearest leaf net
# The nearest leaves feed clock gates, so the macros are clocked about a gate ahead of the
# registers: their read data gains that time, and their inputs meet the hold time unaided.
set count 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer of $root for [[$iterm getInst] getName]"
  }
  set leaf_net [[$best findITerm Y] getNet]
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
  puts [format "cts: %s/%s through clkbuf_macro_$count from %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf_net getName] [expr {double($best_distance) / $dbu}]]
  incr count
}

# Drive the partitions' clock pins from a branch of their own on the port's net
# A trunk buffer in the middle of the pins feeds one buffer beside each pin, so the pins see the
# earliest arrival in the design and their own trees can be balanced against the registers here.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sum_x 0
set sum_y 0
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  incr sum_x $x
  incr sum_y $y
}
set trunk [odb::dbInst_create $block $buffer_master clkbuf_partition_trunk]
set trunk_net [odb::dbNet_create $block clknet_partition_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $clock_net
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {$sum_x / [llength $partition_pins]}] [expr {$sum_y / [llength $partition_pins]}]
$trunk setPlacementStatus PLACED
set partition_buffers {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [pin_centre $iterm] x y

  # Step out of the partition across its nearest edge
  set box [$inst getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set step [expr {2 * $dbu}]
  switch $side {
    0 {set x [expr {[$box xMin] - 2 * $step}]}
    1 {set x [expr {[$box xMax] + $step}]}
    2 {set y [expr {[$box yMin] - $step}]}
    3 {set y [expr {[$box yMax] + $step}]}
  }
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_partition_$name]
  set net [odb::dbNet_create $block clknet_partition_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend partition_buffers [list $name [[$inst getMaster] getName] $buffer]
}
# Buffer the branch's long wires, from the port down to the corridor and along it
repair_clock_nets
global_connect
fence_strays $block
detailed_placement -max_displacement {60 200}
puts "cts: [llength $partition_pins] partition clock pins on clkbuf_partition_trunk"

# Balance the leaves of the tree
# The builder's own delay model leaves the leaf buffers up to 100 ps apart in the timer, and the
# clock gates below them add to that.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source flow/balance.tcl
proc legalize_balance {} {
  fence_strays [ord::get_db_block]
  detailed_placement -max_displacement {60 200}
}
balance_leaves cts -placement

# Delay cells for the alignment with the partitions
set delay_cells {70 HB4xp67_ASAP7_75t_L 52 HB3xp67_ASAP7_75t_L 40 HB2xp67_ASAP7_75t_L 27 HB1xp67_ASAP7_75t_L}
proc delay_cell {deficit} {
  foreach {delay name} $::delay_cells {
    if {$deficit >= $delay} {
      return $name
    }
  }
  return ""
}
set balanced 0
proc insert_delay {cell loads location} {
  global balanced block
  set name clkbal_$balanced
  insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -buffer_name $name \
    -net_name clknet_bal_$balanced -location $location
  [[$block findITerm [lindex $loads 0]] getNet] setSigType CLOCK
  incr balanced
}
proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Read each partition's insertion delay, from the environment, its routed run or the default
# A partition's registers are clocked its insertion delay after its pin, so the pin must see the
# clock that much ahead of the registers here.
set insertion {}
foreach {partition views} $partitions {
  set variable [string toupper $partition]_INSERTION_PS
  if {[info exists ::env($variable)]} {
    dict set insertion $partition $::env($variable)
  } elseif {[dict exists $views insertion]} {
    set handle [open [dict get $views insertion]]
    dict set insertion $partition [string trim [read $handle]]
    close $handle
  } else {
    error "cts: no insertion delay for $partition in the settings or in $variable"
  }
  puts "cts: $partition insertion delay [dict get $insertion $partition] ps"
}

# Align the partitions' registers with the top's
# The target is the later of the registers' mean arrival and the latest partition pin arrival plus
# its insertion delay. Delay cells ahead of the register tree's root, or ahead of a partition's
# pin buffer, bring the early side up to the target.
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend registers [$inst getName]
  }
}

# Find where the branch leaves the register tree, climbing from the trunk through the port's repeaters
set from [$trunk findITerm A]
while {1} {
  set net [$from getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $from} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] || [$net getFirstOutput] eq "NULL"} {
    break
  }
  set from [[[$net getFirstOutput] getInst] findITerm A]
}
set roots [lmap iterm $loads {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
puts "cts: the branch leaves the register tree on [$net getName], ahead of [join $roots {, }]"
set tolerance 15.0
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set register_arrival [mean_arrival $registers]
  set partition_arrivals {}
  foreach entry $partition_buffers {
    lassign $entry name master buffer
    dict set partition_arrivals $name [get_property [get_pins $name/clk] arrival_max_rise]
  }
  if {$round == 0} {
    set target $register_arrival
    dict for {name arrival} $partition_arrivals {
      set master [lindex [lsearch -inline -index 0 $partition_buffers $name] 1]
      set target [expr {max($target, $arrival + [dict get $insertion $master])}]
    }
  }
  puts [format "cts: alignment round %d, registers at %.1f ps, partition pins at %s ps, target %.1f ps" \
    $round $register_arrival [join [lmap value [dict values $partition_arrivals] {format %.1f $value}] ", "] $target]
  set inserted 0
  set cell [delay_cell [expr {$target - $register_arrival}]]
  if {$target - $register_arrival > $tolerance && $cell ne ""} {
    insert_delay $cell $roots [location_of [[$block findITerm [lindex $roots 0]] getInst]]
    incr inserted
  }
  foreach entry $partition_buffers {
    lassign $entry name master buffer
    set deficit [expr {$target - [dict get $partition_arrivals $name] - [dict get $insertion $master]}]
    set cell [delay_cell $deficit]
    if {$deficit > $tolerance && $cell ne ""} {
      insert_delay $cell [$buffer getName]/A [location_of $buffer]
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  fence_strays $block
  detailed_placement -max_displacement {60 200}
}
puts "cts: $balanced delay cells in all"

# Time against the built tree; the SDC then sets the port budgets from the registers' mean arrival
estimate_parasitics -placement
read_sdc constraints/${level}_func.sdc
proc corner_arrival {pin corner} {
  set arrival ""
  set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}
# Each partition's insertion delay at each corner, from the view of that corner where it exists
set corner_insertion {}
foreach {partition views} $partitions {
  foreach corner $corners {
    dict set corner_insertion $partition $corner [dict get $insertion $partition]
    if {[dict exists $views insertion]} {
      set path [regsub {_ss\.insertion$} [dict get $views insertion] _$corner.insertion]
      if {[file exists $path]} {
        set handle [open $path]
        dict set corner_insertion $partition $corner [string trim [read $handle]]
        close $handle
      }
    }
  }
}
proc report_alignment {stage} {
  foreach corner $::corners {
    set times [lmap name $::registers {corner_arrival $name/CLK $corner}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%s: %s registers' clock arrival mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $stage $corner \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $earliest $latest [expr {$latest - $earliest}]]
    foreach entry $::partition_buffers {
      lassign $entry name master buffer
      set arrival [corner_arrival $name/clk $corner]
      puts [format "%s: %s %s clock pin at %.1f ps, its registers at %.1f ps" $stage $corner $name \
        $arrival [expr {$arrival + [dict get $::corner_insertion $master $corner]}]]
    }
  }
}
report_corners "cts: built"
report_alignment "cts: built"
report_clock_tree "cts: built"
set report $out_dir/cts_built.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 300 -endpoint_path_count 1 -format end -digits 1 >> $report

# Repair setup and hold at both corners, with a hold margin for the routing to come
# Setup repair works on every violating endpoint: after the tree of cts-top-s2 about 1,750
# endpoints inside the hub missed by up to 65 ps, and repair of the worst path alone left a total
# of -11.5 ns.
# scan_en is freed from its case analysis while the electrical limits are repaired, since the
# clones' test enables hang on its placed buffers and a constant net has no slew in the timer.
protect_clock_tree $block
unset_case_analysis [get_ports scan_en]
limit_fanout
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup_hold {-repair_tns 100 -skip_pin_swap -max_buffer_percent 40 -max_iterations 1000 -verbose} {-hold_margin 10 -max_buffer_percent 40 -verbose}

# Legalize, with new link buffers in their fence and the tree held in place
fence_links $block [dict get $settings pins links pairs]
fence_strays $block
set clock_cells [lock_clock_cells $block]
detailed_placement -max_displacement {60 200}
unlock_cells $clock_cells
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_corners "cts: repaired"
report_alignment "cts: repaired"
report_clock_tree "cts: repaired"
set report $out_dir/cts_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

write_db $out_dir/5_cts.odb
