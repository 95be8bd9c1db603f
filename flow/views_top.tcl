# Interim partition views from a placed partition

source flow/load.tcl
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $out_dir/4_5_place.odb

# Read the partition's constraints without the port driver
# write_timing_model would count the driver into every arc, so it is left out of the view.
set source_handle [open constraints/${level}_func.sdc]
set view_sdc $view_dir/${level}_view.sdc
set sdc_handle [open $view_sdc w]
foreach line [split [read $source_handle] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_handle $line
  }
}
close $source_handle
close $sdc_handle
read_sdc $view_sdc

# Estimate the wires of the placed netlist
source flow/rc.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Write the abstract and the slow-corner timing view
write_abstract_lef -bloat_occupied_layers $view_dir/${level}.lef
write_timing_model -library_name ${level}_ss $view_dir/${level}_ss.lib
puts "views: $level written to $view_dir"
