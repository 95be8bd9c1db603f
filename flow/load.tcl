# Shared setup of the OpenROAD stages

package require json

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the level's settings
set handle [open flow/settings/$level.json]
set settings [json::json2dict [read $handle]]
close $handle

# Read the technology, the three thresholds and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [dict get $settings macros] {
  read_lef $platform/lef/$macro.lef
}
if {[dict exists $settings partitions]} {
  foreach {partition views} [dict get $settings partitions] {
    read_lef [dict get $views lef]
  }
}

# Read the slow corner
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    if {[string match *FAKE* $lib]} {
      continue
    }
    read_liberty $lib
  }
}
foreach macro [dict get $settings macros] {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[dict exists $settings partitions]} {
  foreach {partition views} [dict get $settings partitions] {
    read_liberty [dict get $views lib]
  }
}
