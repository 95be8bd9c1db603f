# Flat timing of the slice

set corner [string tolower $::env(FLAT_CORNER)]
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
if {![info exists check_name]} {
  set check_name flat-timing
}
set partitions {u_bank0 slc_bank u_bank1 slc_bank u_bank2 slc_bank u_bank3 slc_bank u_tag slc_tag}

proc note {message} {
  puts "$::check_name $::corner $::mode: $message"
  flush stdout
}

proc fail {message} {
  note $message
  puts "CHECK $::check_name-$::mode-$::corner none FAIL"
  exit 1
}

# Return the sign-off output folder of a level that holds its netlist and this corner's parasitics
proc level_source {level} {
  set spef parasitics/[string toupper $::corner].spef
  if {[info exists ::env(FLAT_SOURCE_$level)]} {
    set candidates [list $::env(FLAT_SOURCE_$level)]
  } else {
    set candidates [list build/signoff_full/$level build/signoff/$level]
  }
  foreach folder $candidates {
    if {[file exists $folder/layout/final.v] && [file exists $folder/$spef]} {
      return $folder
    }
  }
  foreach folder $candidates {
    if {[file exists $folder/layout/final.v]} {
      error "missing $folder/$spef"
    }
  }
  error "missing [lindex $candidates 0]/layout/final.v (no sign-off output of $level)"
}

set started [clock seconds]
if {[catch {
  file mkdir $out_dir
  sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 1}]
  sta::suppress_msg 1212

  # Find each level's netlist and parasitics
  set sources {}
  foreach level {slc_bank slc_tag slc} {
    dict set sources $level [level_source $level]
    note "$level from [dict get $sources $level]"
  }
  set spef_file parasitics/[string toupper $corner].spef

  # Read the corner's cells and the macros' typical views
  set platform $::env(FLOW_HOME)/platforms/asap7
  set process [string toupper $corner]
  note "reading the $process Liberty"
  foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # Link the top with the partitions as their own netlists
  note "linking slc"
  foreach level {slc_bank slc_tag slc} {
    read_verilog [dict get $sources $level]/layout/final.v
  }
  link_design slc
  foreach {instance master} $partitions {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $master} {
      error "$instance is not an instance of $master"
    }
    if {[llength [get_cells -quiet $instance/*]] == 0} {
      error "$instance is a black box: its netlist did not link"
    }

    # Fail on a partition port that the top leaves open, which a stale view of the partition causes
    set open {}
    foreach pin [get_pins $instance/*] {
      if {[$pin net] eq "NULL"} {
        lappend open [get_property $pin lib_pin_name]
      }
    }
    if {[llength $open]} {
      error "the top leaves [llength $open] ports of $instance open, among them [join [lrange [lsort -dictionary $open] 0 4] {, }]"
    }
  }
  note "[llength [get_cells -hierarchical -quiet *]] instances"

  # Read the top's parasitics, then each partition's below its instance
  note "reading parasitics"
  read_spef [dict get $sources slc]/$spef_file
  foreach {instance master} $partitions {
    read_spef -path $instance [dict get $sources $master]/$spef_file
  }

  # Fail on a driver with loads but no parasitics, which a name mismatch would leave
  sta::redirect_file_begin $out_dir/annotation_$mode.rpt
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set handle [open $out_dir/annotation_$mode.rpt]
  set unannotated {}
  set listing 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      set pin [sta::find_pin [string trim $line]]
      if {$pin eq "NULL"} {
        continue
      }
      set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
      if {$net eq "NULL"} {
        continue
      }
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set leaf [$iterator next]
        if {[$leaf is_load] && ![$leaf is_hierarchical]} {
          lappend unannotated [string trim $line]
          break
        }
      }
      $iterator finish
    }
  }
  close $handle
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
  }

  # Apply the top's constraints with the built clock tree
  if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
  } else {
    set sdc constraints/slc_$mode.sdc
  }
  if {![file exists $sdc]} {
    error "missing $sdc"
  }
  note "reading $sdc"
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "clock [get_name $clock] is not propagated"
    }
  }
}]} {
  fail [lindex [split $::errorInfo \n] 0]
}

# Callers that only need the loaded design stop here
if {[info exists flat_load_only]} {
  return
}

if {[catch {
  set report $out_dir/timing_$mode.rpt
  set summary [open $out_dir/summary_$mode.tsv w]
  set failed 0
  set judged [expr {$corner eq "ss" ? {max min} : {min}}]

  # Report the worst paths of the whole slice
  note "timing the whole slice"
  sta::redirect_file_begin $report
  puts "Flat timing, mode $mode, corner $corner"
  foreach level {slc slc_bank slc_tag} {
    puts "$level: [dict get $sources $level]"
  }
  foreach side $judged {
    puts "\nWorst [expr {$side eq "max" ? "setup" : "hold"}] endpoints"
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {fanout capacitance slew}
  }
  sta::redirect_file_end
  foreach side $judged {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($worst) > 1e20} {
      error "no constrained $name path"
    }
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $summary [format "%s_wns_ns\t%.4f" $name [expr {$worst / 1000.0}]]
    puts $summary [format "%s_tns_ns\t%.4f" $name [expr {$total / 1000.0}]]
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    if {$worst < 0} {
      set failed 1
    }
    puts [format "CHECK flat-%s-%s-%s %.4f %s" $name $mode $corner [expr {$worst / 1000.0}] $verdict]
  }

  # Take every partition pin's slack from the leaf pins behind it
  # A pin's slack covers exactly the paths through the port when it is read on the far side of
  # the port (loads inside for an input, loads outside for an output), never at the shared driver.
  note "timing every partition port"
  set bits [open $out_dir/boundary_$mode.tsv w]
  puts $bits "group\tbit\tsetup_ns\thold_ns\tpin"
  set boundary {}
  set crossing {}
  foreach {instance master} $partitions {
    foreach pin [get_pins $instance/*] {
      set direction [get_property $pin direction]
      if {[get_property $pin is_hierarchical] == 0 || $direction ni {input output} || [get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      set port [get_property $pin lib_pin_name]
      set loads {}
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set leaf [$iterator next]
        if {![$leaf is_load] || [$leaf is_hierarchical]} {
          continue
        }
        set inside [string match $instance/* [get_full_name $leaf]]
        if {($direction eq "input") == $inside} {
          lappend loads $leaf
        }
      }
      $iterator finish
      if {![llength $loads]} {
        continue
      }
      foreach leaf $loads {
        dict set crossing [get_full_name $leaf] $instance/[expr {$direction eq "input" ? "in" : "out"}]
      }
      set slacks {}
      foreach side {max min} {
        set worst 1e30
        foreach leaf $loads {
          set slack [get_property $leaf slack_$side]
          if {$slack ne "" && $slack < $worst} {
            set worst $slack
          }
        }
        lappend slacks $worst
        if {$worst < 1e29} {
          set key $instance/[expr {$direction eq "input" ? "in" : "out"}]/$side
          if {![dict exists $boundary $key] || $worst < [dict get $boundary $key]} {
            dict set boundary $key $worst
          }
        }
      }
      regsub {\[\d+\]$} $port {} group
      puts $bits [format "%s/%s\t%s\t%s\t%s\t%s" $instance $group $port \
        {*}[lmap slack $slacks { expr {$slack < 1e29 ? [format %.4f [expr {$slack / 1000.0}]] : "-"} }] \
        [get_full_name [lindex $loads 0]]]
    }
  }

  # Take the top ports' slack, and the fabric links' stage-to-stage slack
  note "timing the top ports and link stages"
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set link_bits 0
  set link_ports 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name eq "clk"} {
      continue
    }
    set slacks [lmap side {max min} { get_property $pin slack_$side }]
    regsub {\[\d+\]$} $name {} group
    puts $bits [format "port/%s\t%s\t%s\t%s\t%s" $group $name \
      {*}[lmap slack $slacks { expr {$slack ne "" && $slack < 1e29 ? [format %.4f [expr {$slack / 1000.0}]] : "-"} }] $name]
    if {![string match fab_*_in* $name]} {
      continue
    }
    incr link_ports

    # Walk buffers from the link input to its first stage, then from there to the second
    set frontier [list $pin]
    set stages {}
    while {[llength $frontier] && [llength $stages] < 2} {
      set next {}
      set reached {}
      foreach driver $frontier {
        if {![$driver is_top_level_port]} {
          set iterator [[$driver net] connected_pin_iterator]
        } else {
          set iterator [[[$driver term] net] connected_pin_iterator]
        }
        while {[$iterator has_next]} {
          set leaf [$iterator next]
          if {![$leaf is_load] || [$leaf is_hierarchical] || [$leaf is_top_level_port]} {
            continue
          }
          set cell [$leaf instance]
          set library_cell [$cell liberty_cell]
          if {[dict exists $registers [get_full_name $cell]]} {
            # Take the data input alone, since the scan chain also runs through the stages
            if {[get_property $leaf lib_pin_name] eq "D"} {
              lappend reached $leaf
            }
          } elseif {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        }
        $iterator finish
      }
      if {[llength $reached]} {
        lappend stages $reached
        set next [concat {*}[lmap leaf $reached { get_pins -of_objects [$leaf instance] -filter "direction == output" }]]
      }
      set frontier $next
    }
    if {[llength $stages] == 2} {
      set slacks {}
      foreach side {max min} {
        set worst 1e30
        foreach leaf [lindex $stages 1] {
          set slack [get_property $leaf slack_$side]
          if {$slack ne "" && $slack < $worst} {
            set worst $slack
          }
        }
        lappend slacks $worst
      }
      regsub {_in\[\d+\]$} $name {} link
      incr link_bits
      puts $bits [format "link/%s\t%s\t%s\t%s\t%s" $link $name \
        {*}[lmap slack $slacks { expr {$slack < 1e29 ? [format %.4f [expr {$slack / 1000.0}]] : "-"} }] \
        [get_full_name [lindex $stages 1 0]]]
    }
  }
  close $bits
  if {$link_bits < $link_ports} {
    error "[expr {$link_ports - $link_bits}] of $link_ports link inputs do not reach two register stages"
  }

  # Report the worst crossing paths, and the worst one into and out of each partition
  note "reporting the worst boundary paths"
  set through [lmap name [dict keys $crossing] { sta::find_pin $name }]
  sta::redirect_file_append_begin $report
  foreach side $judged {
    set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set first {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[dict exists $crossing $name] && ![dict exists $first [dict get $crossing $name]]} {
          dict set first [dict get $crossing $name] $end
        }
      }
    }
    puts "\nWorst [expr {$side eq "max" ? "setup" : "hold"}] paths across a partition boundary"
    foreach end [lrange $ends 0 19] {
      set start [[[$end path] start_path] pin]
      puts [format "%10.2f  %s -> %s" [sta::time_sta_ui [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
    }
    sta::set_report_path_format full_clock_expanded
    foreach {instance master} $partitions {
      foreach direction {in out} {
        if {![dict exists $first $instance/$direction]} {
          continue
        }
        puts "\nWorst [expr {$side eq "max" ? "setup" : "hold"}] path [expr {$direction eq "in" ? "into" : "out of"}] $instance"
        sta::report_path_ends [list [dict get $first $instance/$direction]]
      }
    }
  }
  sta::redirect_file_end

  # Judge the worst boundary path of each kind
  foreach side $judged {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    set worst 1e30
    set where ""
    set missing 0
    foreach {instance master} $partitions {
      foreach direction {in out} {
        set key $instance/$direction/$side
        if {![dict exists $boundary $key]} {
          note "no timed path crosses $instance ($direction, $name)"
          set missing 1
          continue
        }
        set slack [dict get $boundary $key]
        puts $summary [format "boundary_%s_%s_%s_ns\t%.4f" $name $instance $direction [expr {$slack / 1000.0}]]
        note [format "%s %s worst %s %.1f ps" $instance $direction $name $slack]
        if {$slack < $worst} {
          set worst $slack
          set where "$instance $direction"
        }
      }
    }
    if {$missing || $where eq ""} {
      puts "CHECK flat-boundary-$name-$mode-$corner none FAIL"
      set failed 1
      continue
    }
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    if {$worst < 0} {
      set failed 1
    }
    puts [format "CHECK flat-boundary-%s-%s-%s %.4f %s" $name $mode $corner [expr {$worst / 1000.0}] $verdict]
  }
  close $summary
  note "reports in $out_dir, [expr {[clock seconds] - $started}] s"
}]} {
  fail [lindex [split $::errorInfo \n] 0]
}
exit $failed
