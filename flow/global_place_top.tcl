# Global placement of the top

source flow/load.tcl
source flow/links_top.tcl
source flow/ports_top.tcl
read_db $out_dir/4_1_scan.odb
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
global_connect

# Bar the platform's dont-use cells and DFFHQx4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Fence the swapped link flops again
fence_links [ord::get_db_block] [dict get $settings pins links pairs]

# Hold the north port registers below their pins
foreach group [dict get $settings place port_registers] {
  place_port_registers [ord::get_db_block] [dict get $group ports] [dict get $group under] \
    [dict get $group with] [dict get $group except] [dict get $settings place port_register_fill]
}

# Hold the port wires that cross the banks from the placer's timing repair
# Its wire buffers on them stand over the banks and are legalized into the channels' north ends,
# where trial s5 found one of snp_rsp_ready's at -341.2 ps after placement.
set held [hold_crossing_wires [ord::get_db_block] [dict get $settings place crossing ports] 1]
puts "global: $held port wires over the banks held from repair"
set held [hold_island_wires [ord::get_db_block] 1]
puts "global: $held wires at the link island held from repair"

# Place driven by timing; the chains are stitched afterwards along this placement
# A gentler step than the placer's default (1.05): with the 40 um link fence the default step
# stopped on GPL-0307 at an overflow of 0.33 (place-top-19).
global_placement -timing_driven -density [dict get $settings place density] \
  -max_phi_coef [dict get $settings place max_phi_coef]

# Free them for the scan stitch, which hangs the next flop's scan input on an output register
hold_crossing_wires [ord::get_db_block] [dict get $settings place crossing ports] 0
hold_island_wires [ord::get_db_block] 0
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1

write_db $out_dir/4_2_global.odb
