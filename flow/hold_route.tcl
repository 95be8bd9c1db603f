# One routing round of the hold stage, in a session of its own (flow/hold_eco.tcl runs the rounds)
# The round reads the hold stage's unrouted database and removes the wires of the nets listed in
# build/LEVEL/5_4_hold_clear.txt by earlier rounds. When the router stops on a pin without an access
# point (DRT-1231), the round adds the pins' nets to that list and fails; when it ends with
# violations, the round adds the signal nets around them and fails. The next round then routes
# those nets afresh.

source flow/load_corners.tcl
read_db $out_dir/5_4_hold_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_max_transition 320 [current_design]
set round $::env(HOLD_ROUND)

# Remove the wires of the nets listed by earlier rounds
set clear_file $out_dir/5_4_hold_clear.txt
set cleared {}
if {[file exists $clear_file]} {
  set handle [open $clear_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $handle
      error "hold: round $round: no net $name of $clear_file"
    }
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend cleared $name
  }
  close $handle
}
puts "hold: round $round, the wires of [llength $cleared] nets removed before routing"

# Route, and on a pin without an access point list its net for the next round
set drc_report $out_dir/5_4_hold_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  if {$pins eq {}} {
    error "hold: round $round: the router stopped with DRT-1231 and its log names no pin"
  }
  set nets {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "hold: round $round: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "hold: round $round: no net on pin $pin"
    }
    set name [[$iterm getNet] getName]
    if {$name in $cleared} {
      error "hold: round $round: pin $pin has no access point although its net $name had no wire"
    }
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  set handle [open $clear_file a]
  foreach name $nets {
    puts $handle $name
  }
  close $handle
  error "hold: round $round stopped on [llength $pins] pins without access ([join $pins {, }]);\
    nets for the next round: [join $nets {, }]"
}

# Stop when the router leaves violations, so that no later stage builds on them, and list for the
# next round the signal nets that they name and those with a wire within 1.5 um of them in the
# unrouted database, so that the router lays that neighbourhood out afresh
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  exec openroad -python -exit flow/hold_neighbours.py $out_dir/5_4_hold_eco.odb $drc_report 1.5 \
    $clear_file >@ stdout 2>@ stderr
  error "hold: round $round: detailed routing left $violations violations ($drc_report)"
}

# Check antennas by the technology's rules
check_antennas -report_file $out_dir/5_4_hold_antenna.rpt

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $out_dir/5_4_hold.odb

# Extract the new routing and stop on any pin over the slew limit or any setup miss at ss
# Extraction drops the router's patches from the database, so it runs after write_db.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/5_4_hold.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/5_4_hold.spef
}
report_corners "hold: routed"
set slew_report $out_dir/5_4_hold_slew_routed.rpt
report_check_types -max_slew -violators > $slew_report
set handle [open $slew_report]
set slow_pins [regexp -all -line {\(VIOLATED\)$} [read $handle]]
close $handle
set setup_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
puts [format "hold: %d pins over the slew limit after routing, setup slack %.1f ps at ss" $slow_pins $setup_slow]
set failures {}
if {$slow_pins > 0} {
  lappend failures "$slow_pins pins over the slew limit ($slew_report)"
}
if {$setup_slow < 0} {
  lappend failures [format "setup slack %.1f ps at ss" $setup_slow]
}
if {$failures ne {}} {
  error "hold: [join $failures {, }] after routing"
}
