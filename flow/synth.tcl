# Synthesis of one level: yosys -c flow/synth.tcl, with LEVEL, RTL_FILES, BLACKBOXES and BUILD_DIR set
yosys -import

set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/levels/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Cells and macros as black boxes
set libraries [cell_libraries SS $flavors]
foreach library $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}
foreach master $kit_macros {
  read_liberty -overwrite -setattr liberty_cell -lib [macro_liberty $master]
}

# RTL
set slang_args [list -D SYNTHESIS --top $top_module --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top_module

# The front end copies a black box's local parameters onto its instances, and a
# hardened partition is read back without any.
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  set matches [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump]
  set names [lsort -unique [lmap {match name} $matches {set name}]]
  foreach name $names {
    setparam -unset $name t:$module
  }
}

# Registers that the level keeps apart from an equal one
if {[info exists kept_registers]} {
  foreach pattern $kept_registers {
    setattr -set keep 1 w:$pattern %ci1:+\[Q\] t:\$dff* %i
  }
}

# Generic synthesis, flat below the level
synth -top $top_module -flatten -noabc
yosys rename -wire
opt -purge

# Flops: DFFHQN, each with an SDFH twin for the scan swap. Reset synchronizers
# alone take DFFASRHQN, which stays out of the chains.
set seq_library [lsearch -inline [cell_libraries SS [lindex $flavors 0]] *SEQ*]
dfflibmap -liberty $seq_library -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
opt
setundef -zero

# Logic for delay at the 1111 ps period
set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_[lindex $flavors 0]"
puts $stream "set_load 3.898"
close $stream
set abc_args [list -D 1111 -constr $constraints]
foreach library $libraries {
  lappend abc_args -liberty $library
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $flavors 0] H -locell TIELOx1_ASAP7_75t_[lindex $flavors 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $flavors 0] A Y
opt_clean -purge
check -assert -mapped

# Reports and netlist
set stat_args {}
foreach library $libraries {
  lappend stat_args -liberty $library
}
foreach master $macro_masters {
  if {[file exists [macro_liberty $master]]} {
    lappend stat_args -liberty [macro_liberty $master]
  }
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
