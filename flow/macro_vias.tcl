# Vias from macro supply rails to the straps above

# Drop a via wherever a strap of the net crosses one of a macro's rails of that net.
# pdngen builds a macro grid's straps as islands apart from the core straps, so these vias are placed here.
proc connect_macro_rails {block net_name rail_layer strap_layer via_name} {
  set tech [ord::get_db_tech]
  set via [$tech findVia $via_name]
  set rail_layer [$tech findLayer $rail_layer]
  set strap_layer [$tech findLayer $strap_layer]
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $strap_layer} {
        lappend straps [list $swire [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set vias 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set mterm [$master findMTerm $net_name]
    if {![$master isBlock] || $mterm eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set flip [expr {[$inst getOrient] in {MX R180}}]
    foreach mpin [$mterm getMPins] {
      foreach rail [$mpin getGeometry] {
        if {[$rail getTechLayer] ne $rail_layer} {
          continue
        }
        set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        set y [expr {$flip ? [$box yMax] - $y : [$box yMin] + $y}]
        foreach strap $straps {
          lassign $strap swire x y0 y1
          if {$x > [$box xMin] + 200 && $x < [$box xMax] - 200 && $y > $y0 && $y < $y1} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr vias
          }
        }
      }
    }
  }
  puts "pdn: $vias vias from the macros' $net_name rails to [$strap_layer getName]"
}
