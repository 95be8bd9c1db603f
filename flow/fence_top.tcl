# New cells in the link stages' fence

# Move every ungrouped cell whose centre lies in the link stages' fence into its group
# The fence is exclusive, so a clock or repair buffer placed among the link flops could not stay
# there and often finds no room outside within the legalizer's reach.
proc fence_strays {block} {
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
