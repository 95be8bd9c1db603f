# Port registers under their pins

# Tell whether a register drives a partition pin, since such a register belongs beside that pin
proc drives_partition {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

# Find the registers that load from or drive the given ports
# The trace passes buffers, inverters and up to three gates after an input, so it finds the port
# register behind a hold mux and the clock gate whose enable comes from the port valid.
proc port_registers {block patterns} {
  set found [dict create]
  set ::port_x [dict create]
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list [$bterm getNet]]
      for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {SI SE}} {
              continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
              continue
            }
            if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
              if {![drives_partition $inst]} {
                dict set found [$inst getName] $inst
                dict lappend ::port_x [$inst getName] [[$bterm getBBox] xMin]
              }
              continue
            }
            foreach output [$inst getITerms] {
              if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
        set nets $next
      }
    } else {
      set net [$bterm getNet]
      for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
          break
        }
        if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
          dict set found [$driver getName] $driver
          dict lappend ::port_x [$driver getName] [[$bterm getBBox] xMin]
          break
        }
        set net NULL
        foreach iterm [$driver getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Find the registers that the settings name beside a port's own
proc named_registers {block patterns} {
  set found {}
  if {[llength $patterns] == 0} {
    return $found
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Place the port registers in rows just below the partitions that the pins stand over
# The registers keep the pins' order from west to east, in as few rows as the partition's width
# allows, and stay fixed through global placement, so that the port paths are short wires and the
# long leg to their loads gets a whole cycle. Where "under" names a fence instead, the rows are the
# fence's top rows, inside it.
# Each register takes its width divided by the fill from its row, so that a row of port registers
# is filled to that fraction and not packed: abutting registers left the router thousands of
# violations over them (route-top-13). A group's own fill in the settings replaces the default.
proc place_port_registers {block patterns under {extra {}} {except {}} {fill 1.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  set candidates [dict create]
  foreach inst [concat [port_registers $block $patterns] [named_registers $block $extra]] {
    dict set candidates [$inst getName] $inst
  }
  foreach inst [dict values $candidates] {
    set kept 1
    foreach pattern $except {
      if {[string match $pattern [$inst getName]]} {
        set kept 0
      }
    }
    if {$kept} {
      lappend registers $inst
    }
  }
  set fence [expr {[llength $under] == 1 ? [$block findRegion [lindex $under 0]] : "NULL"}]
  if {$fence ne "NULL"} {
    set boxes [$fence getBoundaries]
  } else {
    set boxes [lmap name $under {[$block findInst $name] getBBox}]
  }
  set box [odb::Rect]
  $box init [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]

  # Order the registers by the mean x of the pins that the trace reached them from
  # Registers named in the settings, and clock gates, take the mean of the whole group.
  set all {}
  foreach {name xs} $::port_x {
    lappend all {*}$xs
  }
  set middle [expr {[llength $all] > 0 ? [tcl::mathop::+ {*}$all] / [llength $all] : ([$box xMin] + [$box xMax]) / 2}]
  set keyed {}
  foreach inst $registers {
    set x $middle
    if {[dict exists $::port_x [$inst getName]]} {
      set xs [dict get $::port_x [$inst getName]]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    }
    lappend keyed [list $x $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]

  # Put each register in the row below the partition where it lands nearest its pins
  # Registers come in the pins' order, so each row keeps a cursor at its first free x.
  set row0 [lindex [$block getRows] 0]
  set site_width [[$row0 getSite] getWidth]
  set row_height [[$row0 getSite] getHeight]
  set origin [lindex [$row0 getOrigin] 1]
  if {$fence ne "NULL"} {
    set top [expr {$origin + (([$box yMax] - $origin) / $row_height - 1) * $row_height}]
  } else {
    set top [expr {$origin + (([$box yMin] - $origin) / $row_height - 2) * $row_height}]
  }
  set rows [expr {int(ceil(($fence ne "NULL" ? 30 : 12) / $fill))}]
  set low [expr {[$box xMin] + $dbu}]
  set high [expr {[$box xMax] - $dbu}]
  for {set row 0} {$row < $rows} {incr row} {
    set cursor($row) $low
  }

  # Shift targets that lie beyond the east or west edge inside it as a whole, keeping their order,
  # so that registers whose pins stand beyond a fence's edge spread from that edge instead of
  # piling against it: fab_n_out's pins run 23 um east of the link fence.
  if {[llength $keyed] > 0} {
    set shift 0
    if {[lindex $keyed end 0] > $high} {
      set shift [expr {$high - [lindex $keyed end 0]}]
    }
    if {[lindex $keyed 0 0] + $shift < $low} {
      set shift [expr {$low - [lindex $keyed 0 0]}]
    }
    set keyed [lmap pair $keyed {list [expr {[lindex $pair 0] + $shift}] [lindex $pair 1]}]
  }

  # In a fence, start each row after the registers that an earlier group holds there
  if {$fence ne "NULL"} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      set row [expr {($top - $y) / $row_height}]
      if {($top - $y) % $row_height == 0 && $row >= 0 && $row < $rows && $x >= [$box xMin] && $x < [$box xMax]} {
        set step [expr {int(ceil([[$inst getMaster] getWidth] / $fill / $site_width)) * $site_width}]
        set cursor($row) [expr {max($cursor($row), $x + $step)}]
      }
    }
  }
  set used 0
  foreach pair $keyed {
    lassign $pair target inst
    set width [[$inst getMaster] getWidth]
    set step [expr {int(ceil($width / $fill / $site_width)) * $site_width}]
    set want [expr {min(max($target - $width / 2, $low), $high - $step)}]
    set best -1
    foreach row [lsort -integer [array names cursor]] {
      set x [expr {max($cursor($row), $want)}]
      if {$x + $step > $high} {
        continue
      }
      if {$best < 0 || $x - $want < $best_gap} {
        set best $row
        set best_gap [expr {$x - $want}]
      }
    }
    if {$best < 0} {
      set best [lindex [lsort -integer -stride 2 -index 1 [array get cursor]] 0]
    }
    set x [expr {((max($cursor($best), $want) + $site_width - 1) / $site_width) * $site_width}]
    $inst setLocation $x [expr {$top - $best * $row_height}]
    $inst setPlacementStatus FIRM
    set cursor($best) [expr {$x + $step}]
    set used [expr {max($used, $best + 1)}]
  }
  set rows $used
  puts "ports: [llength $keyed] registers of $patterns placed in $rows rows below $under"
  return [lmap pair $keyed {lindex $pair 1}]
}

# Release the port registers to the legalizer
# Port and repair buffers lengthen the traced paths, so every standard cell that global placement
# held is released, not only those that the trace still finds.
proc release_port_registers {block} {
  set released 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "ports: $released port registers released"
}

# Hold or free the nets of the ports whose wires cross the partitions
# A net shared by several ports is a constant, which the scan stitch takes apart.
proc hold_crossing_wires {block patterns hold} {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 1} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        $net setDoNotTouch $hold
        incr count
        break
      }
    }
  }
  return $count
}
