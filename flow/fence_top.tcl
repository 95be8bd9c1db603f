# Cells added after placement

# Move every ungrouped cell whose centre lies in the link stages' fence into its group
# The fence is exclusive, so a clock or repair buffer placed among the link flops could not stay
# there and often finds no room outside within the legalizer's reach.
proc fence_strays {block} {
  evict_from_blocks $block
  set group [$block findGroup link_stages]
  set boxes [[$group getRegion] getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fence: $joined new cells joined the link stages"
}

proc inside {x y box} {
  return [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
}

# Move every cell that the tree builder or a repair dropped over a partition or a macro to the
# nearest free edge of that block
# The legalizer searches only about 27 um around a cell by default, less than half a bank's width,
# so the stages after placement also legalize with the placement stage's wider reach.
proc evict_from_blocks {block} {
  set core [$block getCoreArea]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set margin [expr {[$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    set width [$cell getDX]
    set height [$cell getDY]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $blocks {
      if {![inside $x $y $box]} {
        continue
      }
      set best ""
      foreach spot [list \
          [list [expr {[$box xMin] - $margin - $width / 2}] $y] \
          [list [expr {[$box xMax] + $margin + $width / 2}] $y] \
          [list $x [expr {[$box yMin] - $margin - $height / 2}]] \
          [list $x [expr {[$box yMax] + $margin + $height / 2}]]] {
        lassign $spot spot_x spot_y
        if {$spot_x < [$core xMin] || $spot_x > [$core xMax] || $spot_y < [$core yMin] || $spot_y > [$core yMax]} {
          continue
        }
        set free 1
        foreach other $blocks {
          if {[inside $spot_x $spot_y $other]} {
            set free 0
            break
          }
        }
        set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
        if {$free && ($best eq "" || $distance < [lindex $best 2])} {
          set best [list $spot_x $spot_y $distance]
        }
      }
      if {$best ne ""} {
        $inst setLocation [expr {[lindex $best 0] - $width / 2}] [expr {[lindex $best 1] - $height / 2}]
        $inst setPlacementStatus PLACED
        incr moved
      }
      break
    }
  }
  puts "evict: $moved cells moved off the partitions and macros"
}

# Hold the clock tree's cells where they are while repair buffers are legalized
# Legalizing about 11,700 hold buffers with the placement stage's reach moved tree cells as well,
# and the registers' clock skew grew from 43 to 127 ps in top route-1.
proc lock_clock_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  puts "lock: [llength $locked] clock cells held in place"
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
