# Timing ECO on the routed level by threshold swaps

source flow/load_corners.tcl
read_db $out_dir/$::env(ECO_SOURCE).odb
global_connect
set block [ord::get_db_block]

# Keep margins for the new extraction after the swaps (ps)
set margin_setup 8
set margin_hold 6

# Time every corner on the extraction of flow/extract.tcl
foreach corner $corners {
  read_spef -corner $corner $out_dir/$::env(ECO_SPEF).spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
report_corners "eco: before"

# Swap cells between thresholds only
# The three thresholds share every cell's outline and pins, so a swap leaves the routing as it is.
# The resizer's own repair cannot run here, because it has no estimate for the routed nets that
# it changes (RSZ-0074 with the stored guides, EST-0104 over extracted wires).
proc threshold_master {master vt} {
  set name [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] "_ASAP7_75t_$vt"]
  return [[ord::get_db] findMaster $name]
}

proc threshold {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    return ""
  }
  return $vt
}

# List the data cells of a path, from the endpoint back to the launching register's output
proc path_cells {path_end} {
  set cells [dict create]
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
      break
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL"} {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# Choose the cells from one timing of the routed database
# The timer's graph does not survive a swap under extracted parasitics (an assertion in its edge
# table), so every swap is chosen first and made at the end, and the finish stage times the result.
# Each search frees the paths of the one before, so each list is used at once.

# Speed up the setup paths at the slow corner with SLVT cells
set ends_setup [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin_setup -corner ss]
set count_setup [llength $ends_setup]
# A cell on a path with little hold slack stays, since a faster cell shortens that path too.
set changes [dict create]
set candidates_setup {}
foreach path_end $ends_setup {
  foreach inst [path_cells $path_end] {
    set master [$inst getMaster]
    if {[threshold $master] ne "SL" && [threshold_master $master SL] ne "NULL"} {
      lappend candidates_setup $inst
    }
  }
}
set kept 0
foreach inst $candidates_setup {
  if {[dict exists $changes [$inst getName]]} {
    continue
  }
  set hold_room 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set hold_room [expr {min($hold_room, [get_property $pin slack_min])}]
    }
  }
  if {$hold_room < 2 * $margin_hold} {
    incr kept
    continue
  }
  dict set changes [$inst getName] [list $inst SL]
}
set faster [dict size $changes]

# Slow down one cell of each hold path at the fast corner, where setup has room
# A cell goes one threshold step slower only while every path through it keeps a setup margin.
set ends_hold [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin_hold -corner ff]
set count_hold [llength $ends_hold]
set candidates {}
foreach path_end $ends_hold {
  set cells {}
  foreach inst [path_cells $path_end] {
    set master [$inst getMaster]
    if {[threshold $master] in {SL L} && ![$master isSequential]} {
      lappend cells $inst
    }
  }
  lappend candidates $cells
}
set slower {SL L L R}
set slowed 0
foreach cells $candidates {
  foreach inst $cells {
    if {[dict exists $changes [$inst getName]]} {
      continue
    }
    set room 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set room [expr {min($room, [get_property $pin slack_max])}]
      }
    }
    if {$room > 3 * $margin_setup + 20} {
      dict set changes [$inst getName] [list $inst [dict get $slower [threshold [$inst getMaster]]]]
      incr slowed
      break
    }
  }
}

# Swap the masters
foreach {name change} $changes {
  lassign $change inst vt
  $inst swapMaster [threshold_master [$inst getMaster] $vt]
}
puts "eco: $count_setup setup endpoints within $margin_setup ps, $faster cells to SLVT, $kept kept for hold"
puts "eco: $count_hold hold endpoints within $margin_hold ps, $slowed cells one threshold slower"
write_db $out_dir/$::env(ECO_TARGET).odb
