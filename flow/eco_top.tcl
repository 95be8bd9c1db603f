# Timing ECO on the routed top by threshold swaps: the choice of the swaps
#
# The method of flow/eco.tcl (the partitions' ECO), with two differences that the top needs. Every
# pin and cell is taken from the timing paths' own objects, never looked up by name: at the top, the
# name lookup of flow/eco.tcl stopped the stage (STA-2204, an instance where a pin was expected).
# Only standard cells with a threshold flavor and without dont_touch are swapped, so that the
# partitions, the macros and the clock cells, which lie on many of the top's paths, are never
# candidates.

source flow/load_corners.tcl
read_db $out_dir/$::env(ECO_SOURCE).odb
global_connect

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

# Progress in a file of its own, since the log is written in blocks and lost if the stage aborts
file delete -force $out_dir/5_3_eco.progress
proc progress {message} {
  set handle [open $::out_dir/5_3_eco.progress a]
  puts $handle "[clock format [clock seconds] -format %H:%M:%S]  $message"
  close $handle
}
progress "timed"

# The three thresholds share every cell's outline and pins, so a swap leaves the routing as it is.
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

# List the standard cells of a path, from the endpoint back to the launching register's output, as
# pairs of the timer's instance and the database's
proc path_cells {path_end} {
  set cells [dict create]
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    # The launching register's clock pin, or a partition's, ends the data part of the path
    if {[string match */CLK $name] || [string match */clk $name]} {
      break
    }
    # A port has no cell
    if {[string first / $name] < 0} {
      continue
    }
    set sta_inst [get_cells -quiet -of_objects $pin]
    if {[llength $sta_inst] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq "NULL" || $inst eq "" || [threshold [$inst getMaster]] eq "" || [$inst isDoNotTouch]} {
      continue
    }
    dict set cells [$inst getName] [list $sta_inst $inst]
  }
  return [dict values $cells]
}

# The worst slack of a cell's outputs (ps)
proc output_slack {sta_inst property} {
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF"} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

# Choose the cells from one timing of the routed database
# The timer's graph does not survive a swap under extracted parasitics, so every swap is chosen
# first and made at the end, and the finish stage times the result.

# Speed up the setup paths at the slow corner with SLVT cells, unless the cell has little hold slack
set ends_setup [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin_setup -corner ss]
set count_setup [llength $ends_setup]
progress "$count_setup setup endpoints"
# Each search frees the paths of the one before, and reading a pin's slack is a search, so every
# path's cells are listed before any slack is read.
set candidates_setup {}
foreach path_end $ends_setup {
  lappend candidates_setup {*}[path_cells $path_end]
}
set changes [dict create]
set kept 0
foreach pair $candidates_setup {
  lassign $pair sta_inst inst
  if {[dict exists $changes [$inst getName]] || [threshold [$inst getMaster]] eq "SL"} {
    continue
  }
  if {[threshold_master [$inst getMaster] SL] eq "NULL"} {
    continue
  }
  if {[output_slack $sta_inst slack_min] < 2 * $margin_hold} {
    incr kept
    continue
  }
  dict set changes [$inst getName] [list $inst SL]
}
set faster [dict size $changes]
progress "$faster cells to SLVT, $kept kept for hold"

# Slow down one cell of each hold path at the fast corner, where setup has room
set ends_hold [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin_hold -corner ff]
set count_hold [llength $ends_hold]
progress "$count_hold hold endpoints"
set slower {SL L L R}
set candidates_hold {}
foreach path_end $ends_hold {
  lappend candidates_hold [path_cells $path_end]
}
set slowed 0
foreach cells $candidates_hold {
  foreach pair $cells {
    lassign $pair sta_inst inst
    set master [$inst getMaster]
    if {[threshold $master] ni {SL L} || [$master isSequential]} {
      continue
    }
    if {[dict exists $changes [$inst getName]]} {
      continue
    }
    if {[output_slack $sta_inst slack_max] > 3 * $margin_setup + 20} {
      dict set changes [$inst getName] [list $inst [dict get $slower [threshold $master]]]
      incr slowed
      break
    }
  }
}
progress "$slowed cells one threshold slower"

# Write the swaps for flow/eco_swap.py, which makes them in a database session without the timer,
# so that no swap can disturb a timing graph that holds extracted parasitics.
set handle [open $out_dir/5_3_eco_swaps.txt w]
foreach {name change} $changes {
  lassign $change inst vt
  puts $handle "$name [[threshold_master [$inst getMaster] $vt] getName]"
}
close $handle
puts "eco: $count_setup setup endpoints within $margin_setup ps, $faster cells to SLVT, $kept kept for hold"
puts "eco: $count_hold hold endpoints within $margin_hold ps, $slowed cells one threshold slower"
