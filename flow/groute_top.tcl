# Global route of the top and repair on its parasitics

source flow/load_corners.tcl
source flow/clock_report.tcl
source flow/links_top.tcl
source flow/fence_top.tcl
source flow/corridor_top.tcl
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
adjust_corridor $block $settings
set iterations [dict get $route congestion_iterations]

# Route, without the timing-driven net order
# A stack sampled during the first route stood in the router's slack update twice in three; a
# route of cts-top-m6b's database with -critical_nets_percentage 0 took 10.5 min on 4 threads
# against 18.5 min on 10 with the default, and read -445.3 ps at SS, where cts-top-m5's tree routed
# with the default had read -446.8 ps.
file delete -force $out_dir/grt_congestion.rpt $out_dir/grt_congestion_repair.rpt
pin_access
progress "pin access"
global_route -congestion_iterations $iterations -allow_congestion -verbose -critical_nets_percentage 0 \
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

# Wire delay from each clock net's driver to each of its sinks, in ps at the slow corner
proc clock_wire_delays {} {
  set delays {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set from [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      dict set delays [$net getName] $pin [expr {[get_property [get_pins $pin] arrival_max_rise] - $from}]
    }
  }
  return $delays
}

# Repeat the clock wires that the route made slow
# On the routed wires most registers of cts-top-m6b's tree were clocked 10 to 30 ps earlier than on
# the tree stage's estimates, but 462 registers 30 to 166 ps later. They hang on a few long nets of the
# tree's upper levels that the router took round the full corridor above u_tag, down over the tag on
# M6 and M7 (clknet_5_31__leaf_clk_regs: 18.4 ps to its slowest sink on the estimate, 96.8 ps
# routed), and u_bank3's pin net read 105.2 ps against 39.7 ps. Balancing every other leaf up to
# them took 1,920 delay cells in grt-top-m6b and left the partitions' pins behind. Each clock net's
# sinks whose wire reads more than margin_ps over its estimate get a BUFx12f halfway between the
# driver and their centre, which halves the slow wire.
proc repeat_slow_clock_wires {stage margin_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set estimate [clock_wire_delays]
  estimate_parasitics -global_routing
  set routed [clock_wire_delays]
  open_balance
  set count 0
  set worst 0.0
  dict for {name sinks} $routed {
    set slow {}
    set sum_x 0
    set sum_y 0
    dict for {pin delay} $sinks {
      set excess [expr {$delay - [dict get $estimate $name $pin]}]
      if {$excess > $margin_ps} {
        lappend slow $pin
        set worst [expr {max($worst, $excess)}]
        lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    set net [$block findNet $name]
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set x [expr {($x + double($sum_x) / [llength $slow]) / 2 / $dbu}]
    set y [expr {($y + double($sum_y) / [llength $slow]) / 2 / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $slow] \
      -buffer_name ${stage}_clkrep_$count -net_name ${stage}_clknet_rep_$count -location [list $x $y]
    [[sta::sta_to_db_pin [get_pins [lindex $slow 0]]] getNet] setSigType CLOCK
    puts [format "%s: %d of %d sinks of %s repeated at (%.1f, %.1f) um" $stage [llength $slow] \
      [dict size $sinks] $name $x $y]
    incr count
  }
  legalize_balance
  puts [format "%s: %d clock wires repeated, the slowest %.1f ps over its estimate" $stage $count $worst]
}

# Balance from below, with the gains measured on the routed wires
# balance_leaves picks each cell by its table delay, up to 6 ps over the deficit, from the first
# round on. On the top's routed clock wires at SS the cells gained more than their table delays, and
# round 0 of grt-top-m6b took the latest leaf from 715.0 to 782.5 ps, which no later round can undo,
# since rounds only add delay. Here the first round fills half of each leaf's deficit, and later
# rounds pick cells by the mean gain that each cell type gave in the round before, without the
# 6 ps over: a trial on cts-top-m6b's tree measured HB2xp67 at 45.7 ps on average but 31.5 to
# 76.9 ps from leaf to leaf, and with the 6 ps its second round still overshot by 23.9 ps.
# Each round's legalization and reroute also moves the other leaves by up to about 20 ps: in that
# trial BUFx2 read -7.9 ps on 11 leaves, the table took the floor of 5 ps, and the next round put
# one ahead of 529 leaves. A measured gain therefore only raises a cell's table delay, leaves
# within 15 ps of the target are left alone, and the rounds stop after five.
proc balance_routed_leaves {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set table {HB4xp67_ASAP7_75t_L 75 HB3xp67_ASAP7_75t_L 58 HB2xp67_ASAP7_75t_L 45 HB1xp67_ASAP7_75t_L 32 BUFx2_ASAP7_75t_L 20}
  set delay_cells $table
  set count 0
  set target ""
  set previous {}
  open_balance
  split_mixed_leaves $stage
  legalize_balance
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -global_routing
    set arrivals [leaf_arrivals]
    set values [dict values $arrivals]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$values]
    }
    puts [format "%s: balance round %d, %d leaves, mean arrivals %.1f to %.1f ps, target %.1f ps" \
      $stage $round [dict size $arrivals] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]

    # Learn the gain of each cell type placed in the round before
    set gains {}
    foreach {leaf entry} $previous {
      lassign $entry cell before
      dict lappend gains $cell [expr {[dict get $arrivals $leaf] - $before}]
    }
    dict for {cell list} $gains {
      set mean [expr {[::tcl::mathop::+ {*}$list] / double([llength $list])}]
      puts [format "%s: round %d, %s gained %.1f ps on %d leaves (%.1f to %.1f ps), table %.1f ps" \
        $stage $round $cell $mean [llength $list] [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] \
        [dict get $table $cell]]
      dict set delay_cells $cell [tcl::mathfunc::max [dict get $table $cell] $mean]
    }

    # Put the longest cell that fits ahead of each early leaf
    open_balance
    set previous {}
    dict for {leaf arrival} $arrivals {
      set deficit [expr {$target - $arrival}]
      set room [expr {$round == 0 ? $deficit / 2 : $deficit}]
      if {$deficit < 15} {
        continue
      }
      set cell ""
      set best 0
      dict for {name delay} $delay_cells {
        if {$delay <= $room && $delay > $best} {
          set cell $name
          set best $delay
        }
      }
      if {$cell eq ""} {
        continue
      }
      set inst [$block findInst $leaf]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins $leaf/A] \
        -buffer_name ${stage}_clkbal_$count -net_name ${stage}_clknet_bal_$count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      [[$inst findITerm A] getNet] setSigType CLOCK
      dict set previous $leaf [list $cell $arrival]
      incr count
    }
    legalize_balance
    if {[dict size $previous] == 0} {
      break
    }
  }
  puts "$stage: $count delay cells ahead of leaf buffers"
}

# Align the partitions' pins with the top's registers again
# The tree stage aligned each partition's pin plus its insertion delay with the registers' mean
# arrival on placement estimates; the balancing above moves the registers on the routed wires, and
# in grt-top-m6b it moved them by about 100 ps while the pins stayed. A partition that is early
# gets delay cells ahead of its pin buffer, each round up to its deficit by the gains measured in
# the round before; a partition that is late is only reported, since delaying every register is
# the balancing's job. (Filling half of each deficit in the first round, as the balancing does,
# left all five partitions 31.8 to 54.1 ps early in grt-top-m7b, since no cell fits half of that.)
proc align_partitions {stage} {
  global settings
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insertion {}
  foreach {partition views} [dict get $settings partitions] {
    set handle [open [dict get $views insertion]]
    dict set insertion $partition [string trim [read $handle]]
    close $handle
  }
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend registers [$inst getName]
    }
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {[dict exists $insertion [[$inst getMaster] getName]]} {
      dict set pins [$inst getName] [dict get $insertion [[$inst getMaster] getName]]
    }
  }
  set table {HB4xp67_ASAP7_75t_L 75 HB3xp67_ASAP7_75t_L 58 HB2xp67_ASAP7_75t_L 45 HB1xp67_ASAP7_75t_L 32}
  set delay_cells $table
  set previous {}
  set count 0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -global_routing
    set target [mean_arrival $registers]
    dict for {name before} $previous {
      lassign $before cell arrival
      set gain [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $arrival}]
      dict set delay_cells $cell [expr {max([dict get $table $cell], $gain)}]
    }
    set previous {}
    open_balance
    dict for {name delay} $pins {
      set arrival [get_property [get_pins $name/clk] arrival_max_rise]
      set deficit [expr {$target - $arrival - $delay}]
      puts [format "%s: alignment round %d, registers at %.1f ps, %s's registers at %.1f ps" \
        $stage $round $target $name [expr {$arrival + $delay}]]
      if {$deficit < 15} {
        continue
      }
      set cell ""
      set best 0
      dict for {candidate gain} $delay_cells {
        if {$gain <= $deficit && $gain > $best} {
          set cell $candidate
          set best $gain
        }
      }
      if {$cell eq ""} {
        continue
      }
      set buffer [$block findInst clkbuf_partition_$name]
      lassign [$buffer getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins clkbuf_partition_$name/A] \
        -buffer_name ${stage}_clkalign_$count -net_name ${stage}_clknet_align_$count \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      [[$buffer findITerm A] getNet] setSigType CLOCK
      dict set previous $name [list $cell $arrival]
      incr count
    }
    legalize_balance
    if {[dict size $previous] == 0} {
      break
    }
  }
  puts "$stage: $count delay cells ahead of the partitions' pin buffers"
}
release_clock_tree $block
repeat_slow_clock_wires grt 20.0
estimate_parasitics -global_routing
report_corners "grt: repeated"
progress "slow clock wires repeated"
balance_routed_leaves grt
align_partitions grt
protect_clock_tree $block
estimate_parasitics -global_routing
report_corners "grt: balanced"
progress "balanced"

# Read the constraints again on the routed clock wires
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when
# it is read; picked before the wires had parasitics, it stood 13 ps off the mean in a bank.
read_sdc constraints/${level}_func.sdc
report_corners "grt: routed"

# Reroute the nets that a repair changed, in the window that global_route -start_incremental opened
# A repair outside that window leaves the router without its new nets: in grt-top-m7d the
# legalization after repair_design on estimates stopped with a segmentation fault in
# GlobalRouter::addDirtyNet, called for a net that repair_design had made.
proc route_changes {} {
  global block settings
  fence_links $block [dict get $settings pins links pairs]
  fence_strays $block
  set clock_cells [lock_clock_cells $block]
  detailed_placement -max_displacement {60 200}
  unlock_cells $clock_cells
  global_route -end_incremental -congestion_iterations $::iterations -allow_congestion \
    -congestion_report_file $::out_dir/grt_congestion_repair.rpt
}

# Repair slew, capacitance and fanout, scan_en's too
# On the routed wires every repeater that repair_design made rerouted the dirty nets and ran the
# router's passes over the whole grid: stacks sampled in grt-top-m7 stood in
# RepairDesign::makeRepeater, Resizer::resizeToTargetSlew, EstimateParasitics::ensureWireParasitic,
# GlobalRouter::updateDirtyRoutes and FastRouteCore::run, and 435 slew violations took 56 minutes
# in grt-top-m6b. repair_design therefore works on placement estimates, with a slew margin and a
# bound on wire length for the routed wires' detours: in grt-top-m7b repair_design on estimates
# found 28 violations, while the routed wires left 12,692 pins over 280 ps (10,270 over 320 ps),
# most of them scan enables behind fanout buffers, the banks' cmd_data pins (up to 1.36 ns) and
# the held port wires of fab_s_in. split_slow_loads, which the partitions use for what the routed
# wires leave, stopped there on a bus pin name (u_bank3/cmd_data[255]), which it looks up as a
# pattern.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
limit_fanout
estimate_parasitics -placement
repair_design -slew_margin 20 -max_wire_length 120
set_case_analysis 0 [get_ports scan_en]
progress "repaired slew, capacitance and fanout"
route_changes
progress "rerouted"

# Repair setup at both corners on the routed wires, on every violating endpoint as after the clock
# tree
# Each move reroutes its nets as above, so the repair stops after a bounded number of iterations,
# and what it leaves is reported below; the top's routed ECO only swaps thresholds. In grt-top-m7e
# the setup repair took 24 minutes and the SS total negative slack from -195.1 to -14.6 ns (937
# endpoints left).
# Hold is repaired in a stage of its own after this one (flow/hold_top.tcl). repair_timing -hold
# keeps neither its -max_iterations nor its -max_passes bound on this build: in grt-top-m7f, bounded
# at 40 iterations, it went past iteration 1,100 at about 6 s each, and on slc_tag's routed database
# with -max_passes 3 -max_iterations 20 it went past iteration 890.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_pin_swap -max_buffer_percent 40 -max_iterations 300 -verbose
progress "repaired setup"
global_route -start_incremental
route_changes
progress "rerouted"

# The repaired database with its incremental routes is what the hold stage reads
# A route of every net afresh here undid the clock balance in grt-top-m7g (see flow/hold_top.tcl),
# so the stage no longer makes one; its reports below read the incremental routes.
write_db $out_dir/5_1_grt_repaired.odb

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
