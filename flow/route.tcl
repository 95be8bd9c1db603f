# Detailed routing, antenna check and filler cells

source flow/load_corners.tcl
read_db $out_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

# Route along the global guides, on the layers of the global route
set top_layer [lindex [dict get $settings route layers] 1]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $out_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Stop when the router leaves violations, so that no later stage builds on them
set handle [open $out_dir/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  error "route: detailed routing left $violations violations ($out_dir/5_route_drc.rpt)"
}

# Keep the routed database before filling, so that a failure after the router costs no routing
write_db $out_dir/5_2_routed.odb

# Check antennas by the technology's rules
check_antennas -report_file $out_dir/5_route_antenna.rpt

# Fill every gap in the rows with fillers of each threshold, since each row segment takes the
# implant of its neighbours; the filler cells carry only the rails, so the routing stays clean
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $out_dir/5_2_route.odb
