# Final database, extraction and timing at every corner

source flow/load_corners.tcl
source flow/clock_report.tcl

# Read the last threshold ECO's database: after the hold stage on a partition, after routing on the
# top, which has no hold stage
if {[dict exists $settings partitions]} {
  read_db $out_dir/5_3_eco.odb
} else {
  read_db $out_dir/5_5_swap.odb
}
global_connect

# Write the database and the DEF first, because extraction drops the router's patches
write_db $out_dir/6_final.odb.part
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# Extract the routed wires; one rule set serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/6_final.spef
}

# Time against the routed tree
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
report_corners "final"
report_clock_tree "final"
set report $out_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

file rename -force $out_dir/6_final.odb.part $out_dir/6_final.odb
