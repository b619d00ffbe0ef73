# Final clock trim of a level with partitions, on the ECO's routed database, by flavor
# alone, so that no wire moves.
#
# Every ECO round reroutes the whole block, the clock nets with it, so the groups that
# the ECO's first round balanced drift apart again: in P49 five of the top's leaves
# ended 17 to 19 ps earlier than the partitions' earliest registers, and flat skew
# read 106.4 ps against 100. The partitions hold the earliest and latest registers of
# the hierarchy, so the skew through it stays within the partitions' own spread, plus
# the distance between their clock pins, as long as no top register is clocked before
# the earliest partition register. Groups of top registers under that floor get their
# leaf buffer, then the pads and buffers that feed that leaf alone, moved from the
# tree's flavor to RVT, one at a time, nearest the registers first, until they reach
# it. Before that, a partition that starts later than the earliest one gets RVT cells
# ahead of its gate back in the tree's flavor. A flavor keeps the footprint, pins and
# wires.
#
# Times are early arrivals at SS, as the floor is: a partition's clock pin plus the
# early internal latency of its view, which agreed with flat timing within 1 ps on P49
# (437.1 against 437.8 ps at bank 0's earliest register).
#
# CLOCK_TRIM_STEP measure: one session at SS, extraction, the swap list.
# CLOCK_TRIM_STEP apply: both corners on that extraction; each group's swaps stay only
# if hold at FF and setup at SS keep their margins.
source [file dirname [info script]]/common.tcl

set step $::env(CLOCK_TRIM_STEP)
read_db $build/eco_untrimmed.odb
foreach lef [cell_lefs SL] {
  read_lef -library $lef
}
set flavors [concat $flavors SL]
set block [ord::get_db_block]
set tolerance 2.0

# Early internal latency of a partition at SS, from its view
proc partition_early_latency {master} {
  set stream [open [macro_view $master slow liberty]]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "clock_trim: no min_clock_tree_path in the view of $master"
  }
  return $value
}

proc early_arrival {pin} {
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    error "clock_trim: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Groups of top registers on the partition clock, by the cell that drives their clock
# pins, with their earliest early arrival. The partitions' root gates, and the
# partitions, whose views have setup and hold arcs at their clock pins, are left out.
proc register_groups {} {
  global partition_clock
  set groups {}
  foreach clock_pin [all_registers -clock $partition_clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $clock_pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set arrival [early_arrival $clock_pin]
    if {![dict exists $groups [$inst getName]] || $arrival < [dict get $groups [$inst getName]]} {
      dict set groups [$inst getName] $arrival
    }
  }
  return $groups
}

# Each partition's earliest register, by its root gate: clock pin plus early internal
# latency
proc partition_starts {} {
  set starts {}
  foreach {gate pin} [partition_root_gates] {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    dict set starts [$gate getName] [expr {[early_arrival [get_pins $name]] + [partition_early_latency [[[$pin getInst] getMaster] getName]]}]
  }
  if {![dict size $starts]} {
    error "clock_trim: no partition clock pin found"
  }
  return $starts
}

# Cells that a group's delay can move alone: its driver, then each buffer upstream
# whose output feeds nothing else, in flavor FROM with a twin in flavor TO
proc group_cells {name from to} {
  set cells {}
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm CLK] getNet]
    set inst [expr {$input eq "NULL" || [$input getFirstOutput] eq "NULL" ? "NULL" : [[$input getFirstOutput] getInst]}]
  }
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)(\w+)$} $master -> stem flavor]} break
    if {$flavor eq $from && [[ord::get_db] findMaster ${stem}$to] ne "NULL"} {
      lappend cells [$inst getName] ${stem}$to $master
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} break
    set loads 0
    foreach iterm [$input getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
    set inst [[$input getFirstOutput] getInst]
  }
  return $cells
}

if {$step eq "measure"} {
  define_corners slow
  foreach library [cell_libraries SS $flavors] {
    read_liberty $library
  }
  foreach master $macro_masters {
    read_liberty [macro_view $master slow liberty]
  }
  set ::clock_tree_built 1
  read_constraints
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/clock_trim.spef
  read_spef $build/clock_trim.spef

  # The partitions first. The latest register of the hierarchy is a partition's, so a
  # partition that starts later than the earliest one by more than the tolerance gets
  # the RVT cells that feed its gate alone moved back to the tree's flavor, nearest the
  # gate first, as long as it stays within the tolerance above the earliest. In P49
  # bank 1 started 16.4 ps after bank 0, from RVT pads that the ECO's trim had set on
  # the first round's parasitics.
  set stream [open $build/clock_trim_swaps.txt w]
  set starts [partition_starts]
  set floor [tcl::mathfunc::min {*}[dict values $starts]]
  dict for {gate start} $starts {
    set arrival $start
    set swaps {}
    foreach {cell_name twin master} [group_cells $gate R [lindex $flavors 0]] {
      if {$arrival <= $floor + $tolerance} break
      replace_cell [get_cells $cell_name] $twin
      set now [dict get [partition_starts] $gate]
      if {$now < $floor - $tolerance} {
        replace_cell [get_cells $cell_name] $master
        break
      }
      lappend swaps $cell_name $twin
      set arrival $now
    }
    puts [format "clock_trim: partition gate %s from %.1f to %.1f ps, %d cells to the tree's flavor" $gate $start $arrival [expr {[llength $swaps] / 2}]]
    if {[llength $swaps]} {
      puts $stream [list $gate $swaps]
    }
  }
  set starts [partition_starts]
  set floor [tcl::mathfunc::min {*}[dict values $starts]]
  puts [format "clock_trim: partitions start from %.1f to %.1f ps" $floor [tcl::mathfunc::max {*}[dict values $starts]]]

  set groups [register_groups]
  set early [lsort -real -stride 2 -index 1 $groups]
  puts [format "clock_trim: floor %.1f ps, %d groups, earliest %s at %.1f ps" $floor [dict size $groups] \
    [lindex $early 0] [lindex $early 1]]

  set moved 0
  dict for {name arrival} $groups {
    if {$arrival >= $floor - $tolerance} continue
    set start $arrival
    set swaps {}
    foreach {cell_name twin master} [group_cells $name [lindex $flavors 0] R] {
      if {$arrival >= $floor - $tolerance} break
      replace_cell [get_cells $cell_name] $twin
      lappend swaps $cell_name $twin
      set arrival [dict get [register_groups] $name]
    }
    puts [format "clock_trim: %s from %.1f to %.1f ps, %d cells to RVT" $name $start $arrival [expr {[llength $swaps] / 2}]]
    puts $stream [list $name $swaps]
    incr moved
  }
  close $stream
  set groups [register_groups]
  set early [lsort -real -stride 2 -index 1 $groups]
  puts [format "clock_trim: %d groups moved, earliest now %s at %.1f ps against a floor of %.1f ps" \
    $moved [lindex $early 0] [lindex $early 1] $floor]
  exit
}

if {$step ne "apply"} {
  error "clock_trim: step $step unknown"
}

# Both corners on the extraction of the measuring step
read_timing_libraries
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/clock_trim.spef
}
report_timing_summary clock_trim_before
set hold_floor [expr {min(2.0, [sta::worst_slack -min -corner fast])}]
set setup_floor [expr {min(5.0, [sta::worst_slack -max -corner slow])}]

set stream [open $build/clock_trim_swaps.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set kept 0
set undone 0
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name swaps
  set old {}
  foreach {cell_name twin} $swaps {
    set inst [$block findInst $cell_name]
    lappend old $cell_name [[$inst getMaster] getName]
    replace_cell [get_cells $cell_name] $twin
  }
  set hold [sta::worst_slack -min -corner fast]
  set setup [sta::worst_slack -max -corner slow]
  if {$hold < $hold_floor || $setup < $setup_floor} {
    foreach {cell_name master} $old {
      replace_cell [get_cells $cell_name] $master
    }
    puts [format "clock_trim: %s left as it was: hold %.1f ps at FF, setup %.1f ps at SS with its swaps" $name $hold $setup]
    incr undone
  } else {
    incr kept [expr {[llength $swaps] / 2}]
  }
}
puts "clock_trim: $kept cells moved to RVT, $undone groups left as they were"
report_timing_summary clock_trim
write_checkpoint eco
