# Synthesis of one level

package require json
yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period_ps 1000

# Read the design description
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set files [dict get $design files]
set macros {}
foreach macro [dict get $design macros] {
  if {[llength $macro] > 1 && [dict exists $macro name]} {
    lappend macros [dict get $macro name]
  } else {
    lappend macros $macro
  }
}

# Collect the slow-corner libraries, LVT first for flops and ties
set vts {L R SL}
set cell_libs {}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
set flop_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
# Take the kit's macros from the platform; the partitions stay black boxes
set macro_libs {}
foreach macro $macros {
  if {$macro in [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]]} {
    continue
  }
  lappend macro_libs $lib_dir/$macro.lib
}

# Bar the platform's dont-use cells and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Load cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate with arrays as flops, and the hardened partitions as black boxes
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $level]
foreach module [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]] {
  if {$module ne ""} {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $level

# Generic synthesis, flat
synth -top $level -flatten -noabc -run :fine
opt -purge
synth -top $level -run fine:check -noabc
delete t:\$print
chformal -remove

# Name each register bit after the RTL signal it holds
splitnets -driver
yosys rename -wire t:\$_*DFF*

# Map flops to DFFHQN, the scan swap partner of SDFH
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay over the three thresholds
setundef -zero
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $period_ps

# Drop the constants that elaboration attaches to the black boxes, which have no parameters
foreach module [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]] {
  set dump [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} $dump]] {
    if {![string match parameter* $name]} {
      setparam -unset $name t:$module
    }
  }
}

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# Report and write
tee -o $out_dir/synth_check.txt check -assert
foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
