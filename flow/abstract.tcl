# Abstract views for the top

source flow/load_corners.tcl
read_db $out_dir/6_final.odb

# Write the LEF, with every layer that the partition uses blocked
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  puts "abstract: wrote $out_dir/$level.lef"
} else {
  # Constrain from a copy of the SDC without its driving cells
  # write_timing_model counts a port's driving cell into every arc of the model, and the top
  # adds its own driver, so the copy drops them.
  set source [open constraints/${level}_func.sdc]
  set copy [open $out_dir/abstract_${corners}.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  read_spef -corner $corners $out_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc $out_dir/abstract_${corners}.sdc

  # Record the registers' mean clock arrival, the insertion delay that the top's tree allows for
  set handle [open $out_dir/${level}_$corners.insertion w]
  puts $handle [format %.1f [mean_clock_arrival clk]]
  close $handle
  puts "abstract: insertion delay [format %.1f [mean_clock_arrival clk]] ps at $corners"

  # Leave the clock source out, since the model keeps the latency inside the partition
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corners -cell_name $level $out_dir/${level}_$corners.lib
  puts "abstract: wrote $out_dir/${level}_$corners.lib"
}
