# Fence membership of the link stages

# Put every cell on the link paths into the link_stages group
# Each link input is traced through its registers and buffers to the output port, skipping scan
# inputs and the island's fixed buffers. The trace runs again after each step that replaces or adds
# cells on the paths, because the scan swap recreates the flops and port and repair buffers join no
# group by themselves.
proc fence_links {block pairs} {
  set group [$block findGroup link_stages]
  set added 0
  set flops 0
  foreach {north south} $pairs {
    foreach port [get_ports -filter "direction == input" [list $north* $south*]] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      for {set step 0} {$net ne "NULL" && $step < 32} {incr step} {
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ni {SI SE}} {
            lappend loads [$iterm getInst]
          }
        }
        if {[llength $loads] != 1} {
          break
        }
        set cell [lindex $loads 0]
        if {[$cell getGroup] eq "NULL" && ![$cell isFixed]} {
          $group addInst $cell
          incr added
        }
        if {[[$cell getMaster] findMTerm CLK] ne "NULL"} {
          incr flops
        }
        set next NULL
        foreach iterm [$cell getITerms] {
          if {[$iterm getIoType] eq "OUTPUT"} {
            set next [$iterm getNet]
          }
        }
        set net [expr {$next ne "NULL" && [$next getBTermCount] == 0 ? $next : "NULL"}]
      }
    }
  }
  puts "links: $added cells joined the link stages, $flops flops on the paths, [llength [$group getInsts]] members"
}

# Hold the wires into and out of the link island from repair
# No cell can stand over the bank, so repair's buffers on them would be legalized into a stack at
# the bank's south edge, as on the port wires that cross the banks.
proc hold_island_wires {block hold} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match link_island* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch $hold
        incr count
      }
    }
  }
  return $count
}
