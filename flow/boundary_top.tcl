# Timing across the partition boundaries

if {![info exists boundary_stage]} {
  source flow/load.tcl
  read_db $out_dir/4_5_place.odb
  read_sdc constraints/${level}_func.sdc
  source flow/rc.tcl
  estimate_parasitics -placement
  set boundary_stage place
}
set block [ord::get_db_block]
set report_path $out_dir/boundary_$boundary_stage.rpt
set report [open $report_path w]

# Read the port budgets of each partition's sign-off configuration, functional mode
# Each budget is the first entry that names the port and gives a delay in that direction.
set budget_script {
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    ports = tomllib.load(handle)["timing"]["port"]
for entry in ports:
    if "func" not in entry.get("modes", ["func"]):
        continue
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    for kind in ("input_ns", "output_ns"):
        if kind in entry:
            print("{" + " ".join(names) + "}", kind, entry[kind][1] * 1000)
}
foreach partition [dict keys [dict get $settings partitions]] {
  dict set budgets $partition [split [string trim [exec python3 -c $budget_script signoff/$partition.toml]] "\n"]
}

# Take the clock period and setup uncertainty from the constraints
set period [get_property [get_clocks clk] period]
set handle [open constraints/${level}_func.sdc]
regexp {set_clock_uncertainty -setup (\S+)} [read $handle] -> uncertainty
close $handle

# Budget of a partition pin in one direction, or nothing
proc pin_budget {entries pin_name kind} {
  set base [regsub {\[.*} $pin_name ""]
  foreach entry $entries {
    lassign $entry patterns entry_kind value
    if {$entry_kind ne $kind} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $pin_name] || [string match $pattern $base]} {
        return [list $pattern $value]
      }
    }
  }
  return {}
}

# Worst path of one pin as JSON
proc pin_path {pin_name through} {
  sta::redirect_string_begin
  if {$through} {
    report_checks -through [get_pins $pin_name] -path_delay max -format json
  } else {
    report_checks -to [get_pins $pin_name] -path_delay max -format json
  }
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    return {}
  }
  set checks [dict get [json::json2dict $text] checks]
  return [expr {[llength $checks] ? [lindex $checks 0] : {}}]
}

# Hold each partition pin to its budget in the top's context
# An input budget bounds the arrival at the pin. An output budget bounds what the top needs after
# the pin, counted as the period less the pin's required time and the setup uncertainty.
set worst {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $budgets $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set kind [expr {[$iterm getIoType] eq "INPUT" ? "input_ns" : "output_ns"}]
    set budget [pin_budget [dict get $budgets $master] [[$iterm getMTerm] getName] $kind]
    if {$budget eq ""} {
      continue
    }
    lassign $budget pattern limit
    set path [pin_path $pin_name [expr {$kind eq "output_ns"}]]
    if {$path eq ""} {
      continue
    }
    if {$kind eq "input_ns"} {
      set used [expr {[dict get $path data_arrival_time] * 1e12}]
    } else {
      foreach point [dict get $path source_path] {
        if {[dict get $point pin] eq $pin_name} {
          set arrival [dict get $point arrival]
        }
      }
      set required [expr {[dict get $path required_time] - [dict get $path data_arrival_time] + $arrival}]
      set used [expr {$period - $uncertainty - $required * 1e12}]
    }
    set group "[$inst getName] $pattern [expr {$kind eq "input_ns" ? "in" : "out"}]"
    if {![dict exists $worst $group] || $used > [lindex [dict get $worst $group] 1]} {
      dict set worst $group [list $pin_name $used $limit [dict get $path startpoint] [dict get $path endpoint]]
    }
  }
}

puts $report "Partition port budgets in context ($boundary_stage, slow corner, ideal clocks)"
puts $report [format "%-34s %-36s %8s %8s %8s  %s" group "worst pin" used budget margin "path"]
set failures 0
dict for {group entry} $worst {
  lassign $entry pin_name used limit startpoint endpoint
  set margin [expr {$limit - $used}]
  if {$margin < 0} {
    incr failures
  }
  puts $report [format "%-34s %-36s %8.1f %8.1f %8.1f  %s -> %s" $group $pin_name $used $limit $margin \
    $startpoint $endpoint]
}
puts $report "Groups over budget: $failures of [dict size $worst]\n"

# Report the worst paths into and out of each partition
foreach inst [$block getInsts] {
  if {![dict exists $budgets [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set inputs [get_pins -quiet -filter "direction == input" $name/*]
  set outputs [get_pins -quiet -filter "direction == output" $name/*]
  puts $report "Worst paths into $name"
  sta::redirect_string_begin
  report_checks -to $inputs -path_delay max -group_path_count 2 -digits 1
  puts $report [sta::redirect_string_end]
  puts $report "Worst paths out of $name"
  sta::redirect_string_begin
  report_checks -through $outputs -path_delay max -group_path_count 2 -digits 1
  puts $report [sta::redirect_string_end]
}
close $report
puts "boundary: $failures of [dict size $worst] budget groups exceeded, see $report_path"
