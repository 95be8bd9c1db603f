# Detailed routing of the top, antenna check and filler cells

source flow/load_corners.tcl
read_db $out_dir/5_1_hold.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

# Progress with the time of each step, in a file of its own, since the log is written in blocks
set ::progress_start [clock seconds]
file delete -force $out_dir/5_2_route.progress
proc progress {message} {
  set handle [open $::out_dir/5_2_route.progress a]
  puts $handle [format "%s %4d min  %s" [clock format [clock seconds] -format %H:%M:%S] \
    [expr {([clock seconds] - $::progress_start) / 60}] $message]
  close $handle
}
progress "read the hold stage's database"

# Route along the global guides, on the layers of the global route
set top_layer [lindex [dict get $settings route layers] 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# The router's passes are bounded, so that the top's route, extraction, final stage and sign-off run
# fit in one working session: unbounded, the first route of the top took over four hours and still
# left 4,247 violations after its seventh pass, falling by under a tenth a pass (route-top-m7g in
# runs/runs.rst). Passes 0 to 3 took 142 minutes and left 6,612 there. What is left is counted below
# and goes to sign-off's drc and lvs as a listed miss.
set end_iteration 3
detailed_route -output_drc $out_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1 \
  -droute_end_iter $end_iteration
progress "routed (end iteration $end_iteration)"

# Keep the routed database at once, so that no later failure costs the routing
write_db $out_dir/5_2_routed.odb

# Count the violations that the router left
# A partition's route stage stops on any violation. The top's goes on to its fill, so that its
# whole flow and sign-off run can be judged; sign-off's drc and lvs read what is left, and the
# count stands in the stage's report.
set handle [open $out_dir/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set handle [open $out_dir/5_route_violations.rpt w]
puts $handle "route: detailed routing left $violations violations ($out_dir/5_route_drc.rpt)"
close $handle
puts "route: detailed routing left $violations violations"
progress "detailed routing left $violations violations"

# Check antennas by the technology's rules
check_antennas -report_file $out_dir/5_route_antenna.rpt

# Fill every gap in the rows with fillers of each threshold, as on the partitions
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area
progress "filled"

write_db $out_dir/5_2_route.odb
