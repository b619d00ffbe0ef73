# Standard-cell power of one level for each activity file, run by scripts/check_idle_power.py
# with LEVEL, POWER_DB, POWER_SPEF (empty for placement parasitics) and POWER_RUNS set.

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

# Parasitics. The kit has one extraction rule set, so the typical corner reads the slow file.
if {$::env(POWER_SPEF) ne ""} {
  foreach corner {slow typical} {
    read_spef -corner $corner $::env(POWER_SPEF)
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Port drivers and loads as in the level's SDC. No clock is defined, so that the clock
# tree takes the simulated activity of its port or root gates instead of a free-running
# clock's.
set_cmd_units -time ns
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Annotated pins: flop outputs by register name, ports, and the outputs of macros and clock gates
set flops {}
set macros {}
set gates {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF)} $reference]} {
    lappend flops $cell
  } elseif {$reference in $macro_masters} {
    lappend macros $cell
  } elseif {[string match ICG* $reference]} {
    lappend gates $cell
  }
}

# Yosys names a flop after its register and appends the cell type after a $
set registers {}
set widest [dict create]
foreach cell $flops {
  regsub {\$.*$} [string map {\\ {}} [get_full_name $cell]] {} register
  lappend registers $register
  if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $register -> memory word bit]} {
    if {![dict exists $widest $memory] || [dict get $widest $memory] < $bit} {
      dict set widest $memory $bit
    }
  }
}

proc activity_of {table name} {
  foreach key [list $name [regsub {\[0\]$} $name {}] "$name\[0\]"] {
    if {[dict exists $table $key]} {
      return [dict get $table $key]
    }
  }
  return {}
}

# Yosys joins neighbouring words of a memory into one wider word (the bank's plru_q of
# 7 x 256 bits becomes 4 x 512). Bit j of netlist word i is then bit j % width of RTL
# word i * ratio + j / width.
proc joined_word {table register} {
  global widest word_widths
  if {![regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $register -> memory word bit]} {
    return {}
  }
  if {![dict exists $word_widths $memory]} {
    set width 0
    while {[dict exists $table "$memory\[0\]\[$width\]"]} {
      incr width
    }
    dict set word_widths $memory $width
  }
  set width [dict get $word_widths $memory]
  if {$width == 0 || $bit < $width} {
    return {}
  }
  set ratio [expr {([dict get $widest $memory] + $width) / $width}]
  return [activity_of $table "$memory\[[expr {$word * $ratio + $bit / $width}]\]\[[expr {$bit % $width}]\]"]
}

proc annotate {file} {
  global flops registers macros gates word_widths
  set word_widths [dict create]
  set table [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    lassign $line name density duty
    dict set table $name [list $density $duty]
  }
  close $stream

  set inputs 0
  foreach port [all_inputs] {
    set found [activity_of $table [get_full_name $port]]
    if {$found ne {}} {
      set_power_activity -input_ports $port -density [lindex $found 0] -duty [lindex $found 1]
      incr inputs
    }
  }

  set matched 0
  foreach cell $flops register $registers {
    set found [activity_of $table $register]
    if {$found eq {}} {
      set found [joined_word $table $register]
    }
    if {$found eq {}} continue
    lassign $found density duty
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
      set_power_activity -pins $pin -density $density -duty $pin_duty
    }
    incr matched
  }

  set outputs 0
  foreach cell [concat $macros $gates] {
    set instance [string map {\\ {}} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set found [activity_of $table "$instance.[get_property $pin lib_pin_name]"]
      if {$found ne {}} {
        set_power_activity -pins $pin -density [lindex $found 0] -duty [lindex $found 1]
        incr outputs
      }
    }
  }
  return [list $inputs [llength [all_inputs]] $matched [llength $flops] $outputs]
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

foreach {instance window file} $::env(POWER_RUNS) {
  if {![file exists $file]} {
    puts "FAIL activity file $file is missing"
    exit 1
  }
  lassign [annotate $file] inputs input_count matched flop_count outputs
  puts "ANNOTATED $::env(LEVEL) $instance $window: $matched of $flop_count flops, $inputs of $input_count inputs, $outputs macro and gate outputs"

  # An unmatched flop is timed on propagated activity. More than a few means the names no longer follow the RTL.
  if {$flop_count == 0 || $matched < 0.95 * $flop_count} {
    puts "FAIL $instance $window: only $matched of $flop_count flops matched a register of the simulation"
    exit 1
  }
  foreach corner {slow typical} {
    puts [format "POWER %s %s %s %.6f" $instance $window $corner [standard_cell_power $corner]]
  }
}
