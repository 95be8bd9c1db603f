# Placement and timing of the top at the slow corner

source flow/load.tcl
source flow/links_top.tcl
source flow/ports_top.tcl
read_db $out_dir/4_3_chains.odb
read_sdc constraints/${level}_func.sdc
source flow/rc.tcl
global_connect
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]

# Let repair size the port registers that global placement held
release_port_registers $block

# Repair ties, ports and electrical limits
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
# Free scan_en from its case analysis while the electrical limits are repaired
# Held at a constant, the net has no slew in the timer, so neither buffer_ports nor repair_design
# would buffer its fanout of every scan flop.
unset_case_analysis [get_ports scan_en]
hold_crossing_wires $block [dict get $settings place crossing ports] 0
buffer_ports
set held [hold_island_wires $block 1]
puts "place: $held wires at the link island held from repair"

# Keep repair off the port wires that cross the banks
# No cell can stand over a bank, so every buffer that repair put on these wires was legalized into
# a stack at the bank's south edge: in trial s4 four wire buffers and a hold buffer took about
# 300 ps of fab_s_in's 500 ps budget. The wire stays whole, driven by a BUFx12f at the south edge
# on the way out, and hold repair works on the short net behind the port buffer on the way in.
set crossing [dict get $settings place crossing]
set held 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [dict exists [dict get $settings partitions] [[$inst getMaster] getName]]} {
    lappend partitions $inst
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getBTermCount] > 1} {
    continue
  }
  set matched 0
  foreach pattern [dict get $crossing ports] {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        replace_cell [get_cells [[$iterm getInst] getName]] [dict get $crossing driver]
      }
    }
  }
  $net setDoNotTouch 1
  incr held

  # Move the port buffer from the pin down to the partition's south edge
  # buffer_ports leaves it at the pin over the partition, where repair's wire buffers would follow
  # it and then be legalized into the channels' north ends (trial s5: -312.8 ps on snp_rsp_ready).
  set x [[$bterm getBBox] xCenter]
  foreach partition $partitions {
    set box [$partition getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![[$buffer getMaster] isBlock]} {
          $buffer setLocation $x [expr {[$box yMin] - 3 * $row_height}]
        }
      }
    }
  }
}
puts "place: $held port wires over the banks held from repair"
estimate_parasitics -placement
limit_fanout
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the placed netlist
repair_timing -setup -skip_pin_swap

# Put each link port's buffer beside the register that it feeds or that feeds it
# The port buffers of the north link pins start at the bank's south edge, outside the link fence,
# and legalization dropped 170 of fab_s_in's 300 into the fence's south rows, up to 70 um below
# their first register: in cts-top-m6b fab_s_in[213]'s wire ran 306 um from its pin to its buffer
# at y = 4 um and back up to its register at y = 75 um, and on the routed wires it read -445.3 ps
# at SS. Each buffer now starts at its register, so that legalization puts it beside it.
proc place_link_buffers {block pairs} {
  set moved 0
  foreach {north south} $pairs {
    foreach port [get_ports [list $north* $south*]] {
      set bterm [$block findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {[[$buffer getMaster] isBlock] || [[$buffer getMaster] findMTerm CLK] ne "NULL" || [$buffer isFixed]} {
          continue
        }
        # The register on the far side of the buffer
        set register NULL
        foreach pin [$buffer getITerms] {
          if {!($input ? [$pin isOutputSignal] : [$pin isInputSignal])} {
            continue
          }
          set other [$pin getNet]
          if {$other eq "NULL"} {
            continue
          }
          foreach peer [$other getITerms] {
            if {[$peer getInst] ne $buffer && [[[$peer getInst] getMaster] findMTerm CLK] ne "NULL"} {
              set register [$peer getInst]
            }
          }
        }
        if {$register ne "NULL"} {
          lassign [$register getLocation] x y
          $buffer setLocation $x $y
          incr moved
        }
      }
    }
  }
  puts "place: $moved link port buffers moved to their registers"
}

# Legalize, with the new link buffers in their fence
# Port buffers of the north pins start over the banks, so they may move up to the corridor.
fence_links $block [dict get $settings pins links pairs]
place_link_buffers $block [dict get $settings pins links pairs]
global_connect
detailed_placement -max_displacement {60 200}

# Repair again where legalization moved the cells
# The north pins' port buffers start over the banks and land in the corridor, up to 227 um away,
# which took the worst slack from -61 to -126 ps in place-top-11.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_iterations 1000
fence_links $block [dict get $settings pins links pairs]
place_link_buffers $block [dict get $settings pins links pairs]
global_connect
detailed_placement -max_displacement {60 200}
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

# Report the utilization of the top's own area, outside the partitions
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set own_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists [dict get $settings partitions] [$master getName]]} {
    set own_area [expr {$own_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "place: own area %.0f um2, cells, taps and macros %.0f um2, utilization %.1f%%" \
  $own_area $cell_area [expr {100 * $cell_area / $own_area}]]

# Count cells by threshold
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [$block getInsts] {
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
