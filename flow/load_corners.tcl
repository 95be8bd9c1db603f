# Shared setup of the stages after placement, with a view for each corner

package require json

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]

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

# Read each corner's cells; the macros have one typical view, used at every corner
define_corners {*}$corners
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
    }
  }
  foreach macro [dict get $settings macros] {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }

  # Read each partition's view of the corner, or its slow view where that is missing
  # Interim views come from placed partitions at the slow corner only, so their timing at the other
  # corners is the slow one's and is good for nothing but a trial run.
  if {[dict exists $settings partitions]} {
    foreach {partition views} [dict get $settings partitions] {
      set slow [dict get $views lib]
      set lib [regsub {_ss\.lib$} $slow _$corner.lib]
      if {$corner ne "ss" && ($lib eq $slow || ![file exists $lib])} {
        puts "WARNING: no $corner view of $partition at $lib, the slow view $slow stands in for it"
        puts "WARNING: timing at $corner is valid for interim runs only"
        set lib $slow
      }
      read_liberty -corner $corner $lib
    }
  }
}

# Report the worst setup and hold slack and the total negative slack at each corner
proc report_corners {stage} {
  foreach corner $::corners {
    foreach {side name} {max setup min hold} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
      puts [format "%s: %s %s worst slack %.1f ps, total negative slack %.1f ps" $stage $corner $name $slack $tns]
    }
  }
}
