# Power grid of the top

source flow/load.tcl
read_db $out_dir/2_floorplan.odb

set block [ord::get_db_block]
set grid [dict get $settings pdn]

# Connect every supply pin, the partitions' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the spine, under the M8 and M9 mesh
# The M9 straps lie under the bump columns, one net every 50 um with the other 25 um away.
define_pdn_grid -name core -voltage_domains CORE -pins [dict get $grid pin_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch [dict get $grid m8_pitch_um] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch [dict get $grid m9_pitch_um] \
  -offset [dict get $grid m9_offset_um]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the stacked cuts as the rule deck wants, since pdngen's default arrays break V6 spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M5 straps from the M8 straps through M6 and M7
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [dict keys [dict get $settings partitions]] \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen

# Tie the write buffer macros' M4 rails to the M5 straps that cross them
source flow/macro_vias.tcl
foreach name {VDD VSS} {
  connect_macro_rails $block $name M4 M5 VIA45
}

write_db $out_dir/3_pdn.odb
