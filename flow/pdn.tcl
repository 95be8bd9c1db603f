# Power grid

source flow/load.tcl
read_db $out_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [dict get $settings pdn]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M4 runs parallel to the rails, and pdngen then wants it over every rail (PDN-0179), which would
# block the macro pins along the channels. The rails therefore climb straight to the M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins [dict get $grid pin_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [dict get $grid m5_pitch_um] \
  -offset [dict get $grid m5_offset_um]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

pdngen

# Tie the macros' M4 rails to the M5 straps that cross them
source flow/macro_vias.tcl
foreach name {VDD VSS} {
  connect_macro_rails $block $name M4 M5 VIA45
}

write_db $out_dir/3_pdn.odb
