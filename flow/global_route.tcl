# Global routing and repair on its parasitics

source flow/load_corners.tcl

# Stop unless the stage runs on one thread from its start, since on several its repairs differ from
# run to run (mk/backend.mk sets THREADS)
if {$::env(THREADS) != 1} {
  error "global route: THREADS is $::env(THREADS); the stage runs on one thread, since it does not repeat on several"
}
source flow/clock_report.tcl
read_db $out_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Route signals from M2 up to the partition's top layer, and the clock on the upper two
# M1 carries the rails and the cells' pins only.
set top_layer [lindex [dict get $settings route layers] 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Open the global route, then legalize and route what changed
# The balancing and the slow-load buffers open the session before they insert cells, as the hold
# stage does: a session opened after the balancing had inserted its delay cells stopped in detailed
# placement (segmentation fault in the router's callback) in slc_bank's route-7. Repair opens it
# after its changes, as before.
proc open_changes {} {
  global_route -start_incremental
}
proc route_changes {} {
  detailed_placement
  global_route -end_incremental -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $::out_dir/grt_congestion_repair.rpt
}

# Size up the buffers that feed a far driver's buffer
# The slew_drive buffer that split_slow_loads puts halfway to a net's loads still takes its input
# over the first half of the wire. In slc_bank's route-9 a BUFx2 port buffer drove that half, about
# 120 um, and the leg read 446 ps at the global route, for a worst slack of -196 ps.
proc strengthen_far_drivers {stage} {
  set count 0
  foreach inst [get_cells -quiet slew_drive*] {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^BUFx([0-9]+)f?_ASAP7} $master -> strength] && $strength < 12} {
      replace_cell $cell BUFx12f_ASAP7_75t_R
      incr count
    }
  }
  puts "$stage: $count buffers ahead of far drivers sized up to BUFx12f"
}

# Route
# Legalize once, so that the placer's state exists before the balancing inserts cells
detailed_placement
pin_access
global_route -congestion_report_file $out_dir/grt_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners "grt: routed"

# Balance the leaves again on the routed clock wires
# The routed clock nets differ from the placement estimate that the tree was balanced on.
source flow/balance.tcl
proc open_balance {} {
  open_changes
}
proc legalize_balance {} {
  route_changes
}
balance_leaves grt -global_routing

# Read the constraints again on the routed and balanced clock, where the settings ask for it
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when
# it is read; picked before the wires had parasitics, it stood 13 ps off the mean in slc_bank's
# route-3. The bank keeps the old order until a run shows the effect there: its trial with both
# changes missed by 99 ps at this stage.
if {[dict exists $settings route reread_constraints] && [dict get $settings route reread_constraints]} {
  estimate_parasitics -global_routing
  read_sdc constraints/${level}_func.sdc
}

# Repair slew, capacitance and fanout on the routed wires, scan_en's too
# A slew margin covers the extracted wires, which left slews up to 0.36 ns against 0.32 ns in
# slc_tag's route-3 where the global route's estimate had met the limit.
set slew_margin [expr {[dict exists $settings route slew_margin_pct] ? [dict get $settings route slew_margin_pct] : 0}]
set split_limit [dict get $settings route split_limit_ps]
protect_clock_tree [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
limit_fanout
repair_design -slew_margin $slew_margin
open_changes
route_changes
estimate_parasitics -global_routing
open_changes
split_slow_loads grt $split_limit
strengthen_far_drivers grt
set_case_analysis 0 [get_ports scan_en]
route_changes

# Repair setup and hold at both corners
# The hold margin covers the change from the global route's estimate to the extracted wires, which
# left hold 11 ps short at the fast corner in route-2 with a margin of 5 ps.
estimate_parasitics -global_routing
repair_setup_hold {-skip_pin_swap -max_buffer_percent 40 -max_iterations 400 -verbose} {-hold_margin 15 -max_buffer_percent 40 -verbose}
open_changes
route_changes

# Buffer the loads of any net that setup and hold repair left over the slew limit
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
open_changes
split_slow_loads grt_hold $split_limit
strengthen_far_drivers grt_hold
set_case_analysis 0 [get_ports scan_en]
route_changes

# Route every net afresh, repair on those wires, and route afresh again
# The incremental routes after repair leave detours that a full route avoids. In slc_bank's
# route-10 a port buffer's net to eight flops 64 um away took 56 fF of wire after the last
# incremental route (1.09 ns of slew at the flops) and the stage read -261 ps; the same database
# routed afresh gave that net 15 fF, and the stage -112 ps with 19 slew violations. Repair then
# starts from the electrical limits, since a port buffer's net kept 0.70 ns of slew otherwise.
proc route_afresh {name} {
  grt::clear
  global_route -congestion_report_file $::out_dir/grt_congestion_$name.rpt -congestion_iterations 30 \
    -allow_congestion
  estimate_parasitics -global_routing
}
route_afresh afresh
report_corners "grt: afresh"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_setup_hold {-skip_pin_swap -max_buffer_percent 40 -max_iterations 400 -verbose} {-hold_margin 15 -max_buffer_percent 40 -verbose}
open_changes
route_changes
route_afresh final

# Report
estimate_parasitics -global_routing
report_corners "grt: repaired"
report_clock_tree "grt: repaired"
set report $out_dir/grt_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

release_clock_tree [ord::get_db_block]
write_db $out_dir/5_1_grt.odb
