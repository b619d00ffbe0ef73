# Setup shared by the OpenROAD stages
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/levels/$::env(LEVEL).tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# The FF and SS views of the thin cells differ in arcs. Those cells are never used.
suppress_message STA 1111

# Kept out of repair: the platform's thin cells, flops without a scan twin, latches
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}

# Clock tree cells, of the flops' flavor
set clock_root_buffer BUFx12_ASAP7_75t_[lindex $flavors 0]
set clock_buffers [lmap drive {4 8 12} {format BUFx%d_ASAP7_75t_%s $drive [lindex $flavors 0]}]

# Liberty at the slow and fast corners. SRAM views are typical only and serve both;
# a hardened partition brings its own view of each corner.
proc read_timing_libraries {} {
  global flavors macro_masters
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach library [cell_libraries $kit_corner $flavors] {
      read_liberty -corner $corner $library
    }
    foreach master $macro_masters {
      read_liberty -corner $corner [macro_view $master $corner liberty]
    }
  }
}

# A kit macro's view, or a partition's own from its views stage
proc macro_view {master corner kind} {
  global build
  set partition [file dirname $build]/$master/views
  if {[file isdirectory $partition]} {
    if {$kind eq "lef"} {
      return $partition/$master.lef
    }
    return $partition/${master}_$corner.lib
  }
  if {$kind eq "lef"} {
    return [macro_lef $master]
  }
  return [macro_liberty $master]
}

# Functional constraints, read strictly: a name that matches nothing stops the run.
# They hold scan_en at 0; the clock-tree and route stages free it for repair.
proc read_constraints {} {
  global build
  rename ::sta::sta_warn ::sta::sta_warn_default
  proc ::sta::sta_warn {id message} {
    error "constraint warning STA-$id: $message"
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_default ::sta::sta_warn
  if {$failed} {
    error "reading $::env(SDC_FILE): $message"
  }

  # A partition's constant outputs, from its views, hold what they drive
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set constants [file dirname $build]/$master/views/${master}_constants.txt
    if {![[$inst getMaster] isBlock] || ![file exists $constants]} continue
    set stream [open $constants]
    foreach {pin value} [read $stream] {
      set_case_analysis $value [get_pins [$inst getName]/$pin]
    }
    close $stream
  }
}

# Every instance's supply pins on VDD and VSS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Stop on an instance whose supply pin is left open, or on grid shapes that do not
# reach the supply pins. Before legal placement only fixed instances meet the rails.
proc check_supplies {{legal 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# Stop on a macro outside the core, off the manufacturing grid or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max(1, [[$block getTech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Stop on an unconstrained endpoint, a port without delay, an unclocked register or a loop
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained endpoints or clocking faults"
  }
}

proc write_checkpoint {name} {
  global build
  write_db $build/$name.odb
}

# Utilization and cell counts of a stage
proc report_area {stage} {
  global reports
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 taps 0 macros 0 L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} { dict incr counts $flavor }
  }
  set cells [expr {max(1, [dict get $counts cells])}]

  set stream [open $reports/${stage}_area.txt w]
  puts $stream [format "core_area_um2 %.0f" $core_area]
  puts $stream [format "cell_area_um2 %.0f" $cell_area]
  puts $stream [format "macro_area_um2 %.0f" $macro_area]
  puts $stream [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  dict for {key value} $counts {
    puts $stream "$key $value"
  }
  puts $stream [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / $cells}]]
  close $stream
  set stream [open $reports/${stage}_area.txt]
  puts [read $stream]
  close $stream
}

# Setup at SS, hold at SS and FF, electrical limits
proc report_timing_summary {stage} {
  global reports
  report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $reports/${stage}_setup.txt
  report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  set stream [open $reports/${stage}_timing.txt w]
  puts $stream [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
  puts $stream [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
  puts $stream [format "hold_wns_ss_ps %.1f" [sta::worst_slack -min -corner slow]]
  puts $stream [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -corner fast]]
  close $stream
  set stream [open $reports/${stage}_timing.txt]
  puts [read $stream]
  close $stream
}
