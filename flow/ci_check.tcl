# Constraint and supply checks on the globally placed partition

source flow/load.tcl
read_db $out_dir/4_3_chains.odb

# Fail on any object query in the SDC that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command _$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [_COMMAND {*}$args]
    if {![llength $found]} {
      error "ci_check: COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc constraints/${level}_func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename _$command $command
}
puts "ci_check: every constraint matches"

# Fail on unconstrained endpoints and other setup faults; check_setup returns 1 when clean
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "ci_check: check_setup found faults"
}
puts "ci_check: check_setup is clean"

# Fail on a macro outside the core, off the grid or overlapping another
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "ci_check: macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "ci_check: macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "ci_check: macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "ci_check: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "ci_check: [llength $macros] macros are legal"

# Fail on a supply pin left off its net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr open
    }
  }
}
if {$open} {
  error "ci_check: $open supply pins are unconnected"
}

# Legalize a copy, so that every cell sits on its rails, and trace the grid
detailed_placement
check_power_grid -net VDD
check_power_grid -net VSS
puts "ci_check: every supply pin reaches the grid"
write_db $out_dir/ci_legal.odb
