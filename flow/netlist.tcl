# Netlists of the final database

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
read_db $out_dir/6_final.odb

# Write the netlist, then a copy with the supply pins for power-aware simulation and LVS
write_verilog $out_dir/final_netlist.v
write_verilog -include_pwr_gnd $out_dir/final_netlist_power.v
puts "netlist: $level written to $out_dir/final_netlist.v and final_netlist_power.v"
