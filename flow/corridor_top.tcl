# Lower the global route's capacity in the bus corridor east of u_tag's west edge
#
# route-top-m7h's detailed route left 6,080 of its 6,612 violations in the 15 um corridor between
# the link fence and u_tag and the banks, at x = 275 to 305 um and 335 to 375 um (runs/top_route8.rst),
# most of them on M2 to M4, while the global route had given that corridor no overflow. Every net
# to u_bank3 and to the east half of u_bank2 runs through the corridor's east end, whose horizontal
# tracks on M2, M4 and M6 are about as many as those nets, and the banks' M5 pins take its vertical
# tracks for their access. u_tag is routed up to M5 only, so M6 over it is free for horizontal
# wires. Each layer there keeps the settings' corridor share free of the tracks that its own share
# leaves (the router applies a region's adjustment after the layer's), so that the global route takes the horizontal runs over u_tag on M6 and its
# guides in the corridor stay within what the detailed route can finish.
#
# Tried at the global route of cts-top-9's tree (runs/top_route9.rst) and not used: with shares of
# 0.5, 0.3 and 0.4 on M2, M3 and M4 the first route left an overflow of 451 (M6 323, at u_tag's
# west edge), with 0.25, 0.15 and 0.2 it left 308, and without a share 104. The settings therefore
# name no corridor share, and the procedure then does nothing. With a share on M3 the router's
# report gave M3 a resource of about 17.5 million against 1.4 million without, so its region
# adjustment of a vertical layer is not to be trusted either.
proc adjust_corridor {block settings} {
  set route [dict get $settings route]
  if {![dict exists $route corridor_adjustment]} {
    puts "corridor: no corridor adjustment in the settings"
    return
  }
  set plan [dict get $settings floorplan]
  set dbu [$block getDbUnitsPerMicron]
  set bank_bottom ""
  set tag_box ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [dict get $plan bank_master]} {
      set y [[$inst getBBox] yMin]
      set bank_bottom [expr {$bank_bottom eq "" ? $y : min($bank_bottom, $y)}]
    } elseif {$master eq [dict get $plan tag_master]} {
      set tag_box [$inst getBBox]
    }
  }
  if {$bank_bottom eq "" || $tag_box eq ""} {
    error "corridor: the banks or u_tag are missing"
  }
  set adjust [dict get $route corridor_adjustment]
  set x0 [expr {double([$tag_box xMin]) / $dbu - [dict get $adjust west_um]}]
  set x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set y0 [expr {double([$tag_box yMax]) / $dbu}]
  set y1 [expr {double($bank_bottom) / $dbu}]
  dict for {layer share} [dict get $adjust layers] {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $share
    puts [format "corridor: %s keeps %.0f%% of its remaining tracks free in (%.2f %.2f) - (%.2f %.2f) um" \
      $layer [expr {$share * 100}] $x0 $y0 $x1 $y1]
  }
}
