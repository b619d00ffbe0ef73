# Standard-cell power of one level from the simulated activity of its routed netlist, run by
# scripts/check_idle_power.py with LEVEL, POWER_DB, POWER_SPEF, POWER_RUNS and POWER_MAX_UNREAD set.

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/platform.tcl
source $repository/flow/levels/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)

read_db $::env(POWER_DB)

# Liberty of the slow and typical corners. SRAMs have a typical view only.
define_corners slow typical
foreach {corner kit_corner} {slow SS typical TT} {
  foreach library [cell_libraries $kit_corner {L R SL}] {
    read_liberty -corner $corner $library
  }
  foreach master $macro_masters {
    set view [file dirname $build]/$master/views/${master}_$corner.lib
    if {![file exists $view]} {
      set view [macro_liberty $master]
    }
    if {![file exists $view]} {
      puts "FAIL no Liberty for $master"
      exit 1
    }
    read_liberty -corner $corner $view
  }
}

# The kit has one extraction rule set, so the typical corner reads the slow file.
foreach corner {slow typical} {
  read_spef -corner $corner $::env(POWER_SPEF)
}

# A clock on a port would give the whole clock network its ideal activity instead of
# the traced one, which for a gated tree is wrong. read_vcd needs a clock, so it gets
# a virtual one.
set_cmd_units -time ns
create_clock -name trace_clk -period 1.111

# Port drivers and loads as in the level's SDC
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set macros {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macro_masters} {
    lappend macros $cell
  }
}

# Power of every cell but the macros (SRAMs, and the partitions at the top), in mW
proc standard_cell_power {corner} {
  global macros
  set scene [sta::find_scene $corner]
  set total [lindex [sta::design_power $scene] 3]
  foreach cell $macros {
    set total [expr {$total - [lindex [sta::instance_power $cell $scene] 3]}]
  }
  return [expr {$total * 1e3}]
}

# Pins that the traces have left without activity
proc unread_pins {} {
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set report [sta::redirect_string_end]
  regexp -line {^unannotated\s+(\d+)} $report -> count
  set names [lrange [split [lindex [split $report ":"] end] "\n"] 1 end]
  return [list $count [lsearch -all -inline -not $names {}]]
}

set previous ""
foreach {instance window vcd scope} $::env(POWER_RUNS) {
  if {![file exists $vcd]} {
    puts "FAIL trace $vcd is missing"
    exit 1
  }
  sta::redirect_string_begin
  read_vcd -scope $scope $vcd
  set message [sta::redirect_string_end]
  if {![regexp {Annotated (\d+) pin activities} $message -> annotated] || $annotated == 0} {
    puts "FAIL $instance $window: no pin of $scope was found in $vcd"
    exit 1
  }

  lassign [unread_pins] count unread
  puts "ANNOTATED $::env(LEVEL) $instance $window: $annotated pins, $count unread"
  foreach name [lrange $unread 0 9] {
    puts "UNREAD $instance $window $name"
  }
  if {$count > $::env(POWER_MAX_UNREAD)} {
    puts "FAIL $count pins of $instance have no activity in the $window window (at most $::env(POWER_MAX_UNREAD))"
    exit 1
  }

  # A pin missing from a later trace would keep the activity of the run before, which
  # the unread count cannot see. Every run must therefore annotate the same pins.
  if {$previous ne "" && $annotated != $previous} {
    puts "FAIL $instance $window: $annotated pins annotated, $previous in the run before"
    exit 1
  }
  set previous $annotated
  foreach corner {slow typical} {
    puts [format "POWER %s %s %s %.6f" $instance $window $corner [standard_cell_power $corner]]
  }
}
