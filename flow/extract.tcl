# Extraction of the routed level for the ECO stage

source flow/load_corners.tcl
read_db $out_dir/$::env(ECO_SOURCE).odb

# Extract in a session of its own, since extraction drops the router's patches from the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$::env(ECO_SPEF).spef
