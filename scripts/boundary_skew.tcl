# Clock skew across the partition boundaries

set check_name boundary-skew
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set limit 30.0
interp recursionlimit {} 20000

# Return the midpoint of the early and late arrival of the rising clock edge at a pin, in ps
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e20} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Return {min max} of the clock arrival at the registers that capture data from a pin
proc capture_range {pin} {
  set key $::visiting,$pin
  if {[dict exists $::capture_memo $key]} {
    return [dict get $::capture_memo $key]
  }
  set range {}
  if {[dict exists $::clock_pin [$pin instance]] && [$pin is_load]} {
    set time [dict get $::clock_time [$pin instance]]
    if {$time ne ""} {
      set range [list $time $time]
      dict lappend ::capture_registers $::visiting [$pin instance]
    }
  } else {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational}} {
          continue
        }
        set range [merge $range [capture_range [$edge to_pin]]]
      }
      $edges finish
    }
  }
  dict set ::capture_memo $key $range
  return $range
}

# Return {min max} of the clock arrival at the registers that launch data into a pin
proc launch_range {pin} {
  set key $::visiting,$pin
  if {[dict exists $::launch_memo $key]} {
    return [dict get $::launch_memo $key]
  }
  set range {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "Reg Clk to Q"} {
        set cell [$pin instance]
        if {[dict exists $::clock_time $cell] && [dict get $::clock_time $cell] ne ""} {
          set time [dict get $::clock_time $cell]
          set range [merge $range [list $time $time]]
          dict lappend ::launch_registers $::visiting $cell
        }
      } elseif {$role in {wire combinational}} {
        set range [merge $range [launch_range [$edge from_pin]]]
      }
    }
    $edges finish
  }
  dict set ::launch_memo $key $range
  return $range
}

proc merge {range other} {
  if {![llength $range]} {
    return $other
  }
  if {![llength $other]} {
    return $range
  }
  list [expr {min([lindex $range 0], [lindex $other 0])}] [expr {max([lindex $range 1], [lindex $other 1])}]
}

if {[catch {
  set failed 0

  # Measure the clock arrival at every register and macro
  note "measuring clock arrivals"
  sta::worst_slack_cmd max
  set clock_pin {}
  set clock_time {}
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    dict set clock_pin $cell $pin
    dict set clock_time $cell [arrival $pin]
  }
  note "[dict size $clock_pin] register clock pins"

  set table [open $out_dir/skew_registers.tsv w]
  puts $table "boundary\tside\tlevel\tregister\tarrival_ns"
  set summary [open $out_dir/skew_summary.tsv w]
  puts $summary "boundary\tside\tregisters\tmin_ns\tmean_ns\tmax_ns"
  foreach {instance master} $partitions {
    note "tracing the port paths of $instance"
    set capture_registers {top {} partition {}}
    set launch_registers {top {} partition {}}
    set capture_memo {}
    set launch_memo {}
    set worst -1
    set worst_port ""

    # Pair the launching and capturing registers of every port path
    foreach pin [get_pins $instance/*] {
      set direction [get_property $pin direction]
      set port [get_property $pin lib_pin_name]
      if {$direction ni {input output} || $port eq "clk"} {
        continue
      }
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      set drivers {}
      set loads {}
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set leaf [$iterator next]
        if {[$leaf is_hierarchical]} {
          continue
        }
        set inside [string match $instance/* [get_full_name $leaf]]
        if {[$leaf is_load] && ($direction eq "input") == $inside} {
          lappend loads $leaf
        } elseif {[$leaf is_driver]} {
          lappend drivers $leaf
        }
      }
      $iterator finish

      # Skip ports that the mode holds constant, such as the scan enable
      if {[llength $loads] && [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
        continue
      }

      set visiting [expr {$direction eq "input" ? "top" : "partition"}]
      set launch {}
      foreach leaf $drivers {
        set launch [merge $launch [launch_range $leaf]]
      }
      set visiting [expr {$direction eq "input" ? "partition" : "top"}]
      set capture {}
      foreach leaf $loads {
        set capture [merge $capture [capture_range $leaf]]
      }
      if {![llength $launch] || ![llength $capture]} {
        continue
      }
      set skew [expr {max([lindex $capture 1] - [lindex $launch 0], [lindex $launch 1] - [lindex $capture 0])}]
      if {$skew > $worst} {
        set worst $skew
        set worst_port $port
      }
    }

    # List the registers of each side with their insertion delay
    set means {}
    foreach side {top partition} {
      set cells {}
      foreach cell [concat [dict get $launch_registers $side] [dict get $capture_registers $side]] {
        dict set cells [get_full_name $cell] [dict get $clock_time $cell]
      }
      if {![dict size $cells]} {
        note "$instance: no register on the $side side of a port path"
        continue
      }
      set times [dict values $cells]
      foreach name [lsort [dict keys $cells]] {
        set level [expr {[regexp {^(u_[a-z]+[0-9]*)/} $name -> owner] ? $owner : "slc"}]
        puts $table [format "%s\t%s\t%s\t%s\t%.4f" $instance $side $level $name [expr {[dict get $cells $name] / 1000.0}]]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set means $side $mean
      puts $summary [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $instance $side [llength $times] \
        [expr {[tcl::mathfunc::min {*}$times] / 1000.0}] [expr {$mean / 1000.0}] [expr {[tcl::mathfunc::max {*}$times] / 1000.0}]]
      note [format "%s %s side: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps" $instance $side \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    }

    # Judge the widest launch to capture difference through any one port
    if {$worst < 0 || [dict size $means] < 2} {
      note "$instance: no port path has registers on both sides"
      puts "CHECK boundary-skew-$instance-$corner none FAIL"
      set failed 1
      continue
    }
    puts $summary [format "%s\tskew\t-\t-\t%.4f\t-" $instance [expr {$worst / 1000.0}]]
    note [format "%s: partition side mean %+.1f ps from the top side" $instance [expr {[dict get $means partition] - [dict get $means top]}]]
    note [format "%s: largest skew %.1f ps, through %s" $instance $worst $worst_port]
    set verdict [expr {$worst > $limit ? "FAIL" : "PASS"}]
    if {$worst > $limit} {
      set failed 1
    }
    puts [format "CHECK boundary-skew-%s-%s %.4f %s" $instance $corner [expr {$worst / 1000.0}] $verdict]
  }
  close $table
  close $summary
  note "reports in $out_dir, [expr {[clock seconds] - $started}] s"
}]} {
  fail [lindex [split $::errorInfo \n] 0]
}
exit $failed
