# Leaf balancing of a built clock tree
# Each leaf buffer that clocks its registers early gets delay cells ahead of it until its
# registers' mean arrival is within a few picoseconds of the latest leaf's.

# Registers that a leaf buffer clocks, directly or through a clock gate
proc leaf_registers {leaf} {
  set names {}
  foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      foreach register [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[$register getMTerm] getName] eq "CLK"} {
          lappend names [[$register getInst] getName]
        }
      }
    } elseif {[[$sink getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return $names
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
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]]} {
      set registers [leaf_registers $inst]
      if {[llength $registers]} {
        dict set arrivals [$inst getName] [mean_arrival $registers]
      }
    }
  }
  return $arrivals
}

# Insert delay cells in rounds, learning each cell's real gain from the round before
# stage names the cells and the report lines; estimate is the estimate_parasitics option. Cells
# start from their table delays. After each round the caller's placement is legalized.
proc balance_leaves {stage estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_cells {HB4xp67_ASAP7_75t_L 75 HB3xp67_ASAP7_75t_L 58 HB2xp67_ASAP7_75t_L 45 HB1xp67_ASAP7_75t_L 32 BUFx2_ASAP7_75t_L 20}
  set count 0
  set target ""
  set previous {}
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
    if {[dict size $previous] == 0} {
      break
    }
    legalize_balance
  }
  puts "$stage: $count delay cells ahead of leaf buffers"
}
