# Hold repair of the top on its global routes, in rounds of delay cells put in at the endpoints
#
# repair_timing -hold keeps neither its -max_iterations nor its -max_passes bound on this build,
# and on the top's routed wires each of its iterations took 6 to 21 s (grt-top-m7e, grt-top-m7f).
# This stage therefore repairs hold in a fixed number of rounds with one timing update each: every
# endpoint whose hold slack at either corner is under the margin gets one delay cell ahead of it,
# sized by what it lacks, unless the endpoint's setup slack cannot pay for the cell's slow delay.
# A cell ahead of one endpoint's pin delays that endpoint only, so the endpoints of a round do not
# interact. The new cells are legalized and their nets routed incrementally after each round, and
# the next round times them on their routes.

source flow/load_corners.tcl
source flow/clock_report.tcl
source flow/links_top.tcl
source flow/fence_top.tcl
source flow/corridor_top.tcl
# Read the global route's repaired database, with the incremental routes of its repairs, and not its
# final database, which routes every net afresh: in grt-top-m7g that route undid the clock balance
# (setup skew 504.2 ps at SS from cmd_group[2] to u_bank2) and took the SS setup slack from
# -277.6 ps (TNS -18.2 ns) on the repaired database to -337.7 ps (TNS -65.9 ns), and the FF hold
# slack from -43.9 to -71.8 ps.
read_db $out_dir/5_1_grt_repaired.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
if {![grt::have_routes]} {
  error "hold: the database holds no global routes"
}

# Progress with the time of each step, in a file of its own, since the log is written in blocks
set ::progress_start [clock seconds]
file delete -force $out_dir/5_1_hold.progress
proc progress {message} {
  set handle [open $::out_dir/5_1_hold.progress a]
  puts $handle [format "%s %4d min  %s" [clock format [clock seconds] -format %H:%M:%S] \
    [expr {([clock seconds] - $::progress_start) / 60}] $message]
  close $handle
}
progress "read the global route's database"

set block [ord::get_db_block]
set db [ord::get_db]
set route [dict get $settings route]
set top_layer [lindex [dict get $route layers] 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
dict for {layer share} [dict get $route adjustment] {
  set_global_routing_layer_adjustment $layer $share
}
adjust_corridor $block $settings
set iterations [dict get $route congestion_iterations]

# Margins (ps): hold as at the tree and global-route stages; setup that a cell must leave
set margin_hold 10
set margin_setup 10
set rounds 4

# Delay cells by the hold slack that they are to make up (ps), longest last
# The figures are what each cell made up on average as the only cell ahead of an endpoint in a
# trial of this stage on slc_tag's global-route database with a 60 ps margin (7,741 cells: HB1
# 15.2 ps, HB2 25.8, HB3 35.3, HB4 47.6, at the corner with the worse hold slack, mostly FF). The
# SS delay of a cell is taken as three times that figure for the setup check. Each round times
# what the previous one put in, and the report lists the measured figures again.
set hold_sizes {
  15 HB1xp67_ASAP7_75t_R
  26 HB2xp67_ASAP7_75t_R
  35 HB3xp67_ASAP7_75t_R
  1e9 HB4xp67_ASAP7_75t_R
}
set cell_delay_ff {
  HB1xp67_ASAP7_75t_R 15
  HB2xp67_ASAP7_75t_R 26
  HB3xp67_ASAP7_75t_R 35
  HB4xp67_ASAP7_75t_R 48
}
set ss_factor 3.0
unset_dont_use $::hold_cells

# Report file of the stage
set report [open $out_dir/hold_top.rpt w]
proc note {text} {
  puts $::report $text
  puts $text
  flush $::report
}

proc legalize {} {
  global block settings
  fence_links $block [dict get $settings pins links pairs]
  fence_strays $block
  set clock_cells [lock_clock_cells $block]
  detailed_placement -max_displacement {60 200}
  unlock_cells $clock_cells
}
proc route_changes {} {
  legalize
  global_route -end_incremental -congestion_iterations $::iterations -allow_congestion \
    -congestion_report_file $::out_dir/grt_congestion_hold.rpt
}

# Hold misses under the margin at any corner, worst slack per endpoint (ps)
proc hold_misses {} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $::margin_hold \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  # A worst slack under the margin with no endpoint found is a failed search, not a clean design
  foreach corner $::corners {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    if {$slack < $::margin_hold && [dict size $worst] == 0} {
      error "hold: worst hold slack $slack ps at $corner, but no endpoint found under $::margin_hold ps"
    }
  }
  return $worst
}

# The hold slack that the previous round's cells made up at their endpoints, by cell (ps)
set last_round {}
proc measure_round {} {
  set gain [dict create]
  foreach entry $::last_round {
    lassign $entry cell master name before
    set after [get_property [get_pins $name] slack_min]
    dict lappend gain $master [expr {$after - $before}]
  }
  dict for {master gains} $gain {
    set sum 0.0
    foreach value $gains {
      set sum [expr {$sum + $value}]
    }
    note [format "hold: %s made up %.1f ps on average at %d endpoints (least %.1f, most %.1f)" \
      $master [expr {$sum / [llength $gains]}] [llength $gains] \
      [tcl::mathfunc::min {*}$gains] [tcl::mathfunc::max {*}$gains]]
  }
  set ::last_round {}
}

# The chosen cell and the shorter ones after it, longest first, from the chosen one down
proc lreverse_pairs {sizes master} {
  set masters {}
  foreach {limit candidate} $sizes {
    lappend masters $limit $candidate
    if {$candidate eq $master} {
      break
    }
  }
  set reversed {}
  for {set i [expr {[llength $masters] - 2}]} {$i >= 0} {incr i -2} {
    lappend reversed [lindex $masters $i] [lindex $masters [expr {$i + 1}]]
  }
  return $reversed
}

estimate_parasitics -global_routing
report_corners "hold: before"
note "hold: margins $margin_hold ps hold, $margin_setup ps setup; $rounds rounds"

set inserted {}
set count 0
for {set round 1} {$round <= $rounds} {incr round} {
  set misses [hold_misses]
  measure_round
  note "hold: round $round: [dict size $misses] endpoints under the hold margin"
  if {[dict size $misses] == 0} {
    break
  }
  # Choose every cell before any goes in, so that no insertion brings on a timing update
  set plan {}
  set put 0
  set skipped_setup 0
  set skipped_port 0
  dict for {name slack} $misses {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr skipped_port
      note "hold: round $round: $name is a port, left at [format %.1f $slack] ps"
      continue
    }
    set lack [expr {$margin_hold - $slack}]
    foreach {limit master} $hold_sizes {
      if {$lack <= $limit} {
        break
      }
    }
    # Take a shorter cell where setup cannot pay for the chosen one
    set setup [get_property $pin slack_max]
    set chosen ""
    foreach {limit candidate} [lreverse_pairs $hold_sizes $master] {
      if {$setup - $ss_factor * [dict get $cell_delay_ff $candidate] >= $margin_setup} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      incr skipped_setup
      note [format "hold: round %d: %s left at %.1f ps, setup slack %.1f ps" $round $name $slack $setup]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend plan [list $pin $chosen $name $slack $x $y]
  }
  # The cells go in through the database, placed at their endpoints, and are legalized together
  # below. insert_buffer legalizes each new cell on its own: on slc_tag's routed database it put in
  # about one cell a second, and without a legalization before it in the session it stopped on a
  # division by zero in dpl::Opendp::pointOffMacro.
  global_route -start_incremental
  foreach entry $plan {
    lassign $entry pin chosen name slack x y
    incr count
    set load [sta::sta_to_db_pin $pin]
    set old_net [$load getNet]
    set inst [odb::dbInst_create $block [$db findMaster $chosen] hold_top_$count]
    set new_net [odb::dbNet_create $block hold_top_net_$count]
    $load disconnect
    $load connect $new_net
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $new_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend inserted [list hold_top_$count $chosen $name $slack]
    lappend last_round [list hold_top_$count $chosen $name $slack]
    incr put
  }
  global_connect
  note "hold: round $round: $put cells put in, $skipped_setup endpoints left for setup, $skipped_port ports"
  route_changes
  estimate_parasitics -global_routing
  report_corners "hold: round $round"
  progress "round $round: $put cells"
  if {$put == 0} {
    break
  }
}

measure_round
set_dont_use $::hold_cells

# What is left
set misses [hold_misses]
note "hold: [llength $inserted] cells put in over the rounds; [dict size $misses] endpoints still under the hold margin"
set shown 0
foreach {name slack} [lsort -stride 2 -index 1 -real $misses] {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  note [format "hold: left %s %.1f ps, setup slack %.1f ps" $name $slack [get_property $object slack_max]]
  if {[incr shown] == 50} {
    break
  }
}
report_corners "hold: after"
report_clock_tree "hold: after"
check_placement -verbose
close $report
progress "reported"
write_db $out_dir/5_1_hold.odb
