# Leaf balancing of a built clock tree
# Each leaf buffer that clocks its registers early gets delay cells ahead of it until its
# registers' mean arrival is within a few picoseconds of the latest leaf's.

# Clock pins that end the tree: registers' and clock gates' clock pins, the macros' aside
proc is_clock_sink {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set pin [[$iterm getMTerm] getName]
  return [expr {$pin eq "CLK" && ([$master isSequential] || [string match ICG* [$master getName]])}]
}

# Registers that a leaf buffer clocks, directly or through a clock gate
proc leaf_registers {leaf} {
  set names {}
  foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
    if {![is_clock_sink $sink]} {
      continue
    }
    set inst [$sink getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach register [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[$register getMTerm] getName] eq "CLK"} {
          lappend names [[$register getInst] getName]
        }
      }
    } else {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Buffers and inverters of the tree that clock registers or clock gates directly
# The tree builder names its buffers by level, and it hangs a few registers on buffers above the
# leaf level (clkbuf_3_1__f_clk_regs, for instance), so a leaf is found by its sinks, not its name.
proc clock_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {[is_clock_sink $sink]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

# Give the registers and clock gates of a buffer that also drives the tree's next level a leaf
# buffer of their own, beside them, so that every leaf can be balanced on its own
# Macro clock buffers and the builder's dummy loads do not count as the next level.
proc split_mixed_leaves {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [clock_leaves] {
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    set tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_clock_sink $iterm]} {
        lappend sinks $iterm
        continue
      }
      set load [$iterm getInst]
      set load_output [$load findITerm Y]
      if {![string match clkbuf_macro_* [$load getName]] && $load_output ne "NULL" && [$load_output getNet] ne "NULL"} {
        set tree 1
      }
    }
    if {!$tree || [llength $sinks] == 0} {
      continue
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {double($sum_x) / [llength $sinks] / $dbu}]
    set y [expr {double($sum_y) / [llength $sinks] / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
      -buffer_name ${stage}_clkleaf_$count -net_name ${stage}_clknet_leaf_$count -location [list $x $y]
    set leaf_net [[lindex $sinks 0] getNet]
    $leaf_net setSigType CLOCK
    puts [format "%s: %d clock sinks of %s moved to %s" $stage [llength $sinks] [$inst getName] \
      [[[$leaf_net getFirstOutput] getInst] getName]]
    incr count
  }
  puts "$stage: $count leaf buffers split from the tree's upper levels"
  return $count
}

proc mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

# Mean register arrival of every leaf buffer
proc leaf_arrivals {} {
  set arrivals {}
  foreach inst [clock_leaves] {
    set registers [leaf_registers $inst]
    if {[llength $registers]} {
      dict set arrivals [$inst getName] [mean_arrival $registers]
    }
  }
  return $arrivals
}

# Insert delay cells in rounds, learning each cell's real gain from the round before
# stage names the cells and the report lines; estimate is the estimate_parasitics option. Cells
# start from their table delays. After each round the caller's placement is legalized.
# Open the stage's state for new cells; a stage that routes globally opens an incremental route
proc open_balance {} {}

proc balance_leaves {stage estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_cells {HB4xp67_ASAP7_75t_L 75 HB3xp67_ASAP7_75t_L 58 HB2xp67_ASAP7_75t_L 45 HB1xp67_ASAP7_75t_L 32 BUFx2_ASAP7_75t_L 20}
  set count 0
  set target ""
  set previous {}
  open_balance
  split_mixed_leaves $stage
  legalize_balance
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics $estimate
    set arrivals [leaf_arrivals]
    set values [dict values $arrivals]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$values]
    }
    puts [format "%s: balance round %d, %d leaves, mean arrivals %.1f to %.1f ps, target %.1f ps" \
      $stage $round [dict size $arrivals] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]

    # Learn the gain of each cell placed in the round before
    set gains {}
    foreach {leaf entry} $previous {
      lassign $entry cell before
      dict lappend gains $cell [expr {[dict get $arrivals $leaf] - $before}]
    }
    dict for {cell list} $gains {
      set mean [expr {[::tcl::mathop::+ {*}$list] / double([llength $list])}]
      dict set delay_cells $cell [tcl::mathfunc::max 5.0 $mean]
    }

    # Put the longest cell that does not overshoot ahead of each early leaf
    open_balance
    set previous {}
    dict for {leaf arrival} $arrivals {
      set deficit [expr {$target - $arrival}]
      set cell ""
      set best 0
      dict for {name delay} $delay_cells {
        if {$delay <= $deficit + 6 && $delay > $best} {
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

# Keep repair away from the built tree
# repair_design and repair_timing resized and swapped 21 tree cells to SLVT in the top's
# cts-top-x4, among them the root's buffers, and the registers below them were clocked 70 ps
# early. The clock gates stay free, because their enables need buffers in front of them.
# dont_touch is stored in the database; the partitions release it before balancing again.
proc protect_clock_tree {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr count
      }
    }
  }
  puts "protect: $count clock cells kept from repair"
}

proc release_clock_tree {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
}
