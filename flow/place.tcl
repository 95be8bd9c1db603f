# Placement and timing at the slow corner

source flow/load.tcl
read_db $out_dir/4_3_chains.odb
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
global_connect
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Repair ties, ports and electrical limits
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
# Free scan_en from its case analysis while the electrical limits are repaired
# Held at a constant, the net has no slew in the timer, so neither buffer_ports nor repair_design
# would buffer its fanout of every scan flop.
unset_case_analysis [get_ports scan_en]
buffer_ports
estimate_parasitics -placement
limit_fanout
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the placed netlist
repair_timing -setup -skip_pin_swap

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing with the scan flops, clock gates and derates in
estimate_parasitics -placement
set report $out_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_wns -digits 1
report_design_area

# Count cells by threshold
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![string match TAPCELL* $name]} {
    dict incr counts $vt
    incr total
  }
}
dict for {vt count} $counts {
  puts [format "place: %s cells %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}

write_db $out_dir/4_5_place.odb
