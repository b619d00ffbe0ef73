# indri_dir ECO settings: the level's settings, with three changes to the ECO for a
# level whose partitions block the lower layers. The coarse revision's ECO settings
# read this file after the revision's own top settings.
if {![info exists top_module]} {
  source [file dirname [file normalize [info script]]]/indri_dir.tcl
}

# The partitions block M1 to M6 and the top's M7 runs north and south, so a net from
# one vertical channel to the other can only go round an end of the engine. In P77
# eco_repeater3490 stood at (177, 120), east of the engine, halfway along the straight
# line from its driver wire2895 at (142, 119); the wire between them went round the
# engine's south end and the repeater's input read 330.8 ps of slew at SS, against
# 320. ECO repeaters on such nets go halfway along the way round the nearer end.
set repeaters_round_blocks 1

# The ECO's clock-sink move measures a sink's distance from its leaf buffer as the
# wire has to run: round the nearer end of a partition that stands between them,
# where no L-shaped path passes it. In P77 clkbuf_leaf_28 (BUFx8) at (142, 241) in the
# west channel clocked u_switch.dispatch_q[82] at (177, 238) in the east channel,
# 38 um apart in a straight line, under the move's reach of 80 um; its wire went
# round the engine's north end, 36 fF, and the clock pin read 247.4 ps of slew at TT,
# against 60. A sink also moves only to a leaf of its own clock: a leaf whose root,
# through buffers, is the same net as its own leaf's.
proc eco_blocks {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Length of the shortest wire between two points that passes no block, in DBU. A
# block lies across the way when the points stand on either side of it and both
# within its span along the other axis; the wire then goes round the nearer end,
# 3 um clear of it.
proc eco_wire_distance {boxes x0 y0 x1 y1} {
  set clearance 3000
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    if {min($x0, $x1) <= $xmin && max($x0, $x1) >= $xmax
        && $y0 > $ymin && $y0 < $ymax && $y1 > $ymin && $y1 < $ymax} {
      set south [expr {$ymin - $clearance}]
      set north [expr {$ymax + $clearance}]
      set round [expr {abs($x1 - $x0) + min(($y0 - $south) + ($y1 - $south), ($north - $y0) + ($north - $y1))}]
      set distance [expr {max($distance, $round)}]
    }
    if {min($y0, $y1) <= $ymin && max($y0, $y1) >= $ymax
        && $x0 > $xmin && $x0 < $xmax && $x1 > $xmin && $x1 < $xmax} {
      set west [expr {$xmin - $clearance}]
      set east [expr {$xmax + $clearance}]
      set round [expr {abs($y1 - $y0) + min(($x0 - $west) + ($x1 - $west), ($east - $x0) + ($east - $x1))}]
      set distance [expr {max($distance, $round)}]
    }
  }
  return $distance
}

# The net at the root of a clock net: up through buffers to a net that a port or
# another cell drives
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  error "eco: no root found above clock net [$net getName]"
}

proc clock_sink_moves_round_blocks {} {
  global clock_cluster
  set block [ord::get_db_block]
  if {![info exists clock_cluster]} {
    set clock_cluster {20 40}
  }
  set reach [expr {2 * [lindex $clock_cluster 1] * 1000}]
  set boxes [eco_blocks]

  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y [eco_clock_root $net]]
  }

  set moved 0
  set rerouted 0
  foreach leaf $leaves {
    lassign $leaf net x0 y0 root
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [eco_wire_distance $boxes $x0 $y0 $x $y]
      if {$distance <= $reach} continue
      if {$distance > abs($x - $x0) + abs($y - $y0)} {
        incr rerouted
      }
      set best $net
      foreach other $leaves {
        lassign $other candidate cx cy croot
        if {$croot ne $root} continue
        set d [eco_wire_distance $boxes $cx $cy $x $y]
        if {$d < $distance} {
          set best $candidate
          set distance $d
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts "eco: [[$iterm getInst] getName] moved from [$net getName] to [$best getName]"
      }
    }
  }
  puts "eco: $moved clock sinks moved, $rerouted of the sinks found beyond reach only round a partition"
  return $moved
}

# eco_apply.tcl defines its own clock_sink_moves after reading these settings, so
# this level's replaces it as soon as that definition is made.
proc eco_settings_replace_sink_moves {command code result op} {
  if {[lindex $command 1] eq "clock_sink_moves" && [llength [info procs clock_sink_moves_round_blocks]]} {
    rename clock_sink_moves {}
    rename clock_sink_moves_round_blocks clock_sink_moves
    puts "eco: clock_sink_moves replaced by the level's, which measures round the partitions"
  }
}
trace add execution proc leave eco_settings_replace_sink_moves

# Input ports keep 45 ps of setup at SS here, on dir_clk, by flavor swaps to SLVT on
# their paths, in the ECO's first round after its clock trim. An input port's budget
# starts at the mean clock arrival of the level that is timed, and in flat timing the
# partitions' registers bring that mean later: in P77 the reference register read
# 514.2 ps here and 544.1 ps flat, so req_valid to u_ingress.data_q[266] kept
# +20.6 ps here and missed by 9.3 ps flat. The 45 ps are those 30 ps, the ECO's own
# 10 ps and 5 ps for the shift of the mean from run to run. Resets and scan_en are
# left out: their paths are timed by set_max_delay and case analysis.
set port_input_setup_margin 45

proc port_setup_swaps {margin} {
  global partition_clock
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set cells {}
    set ends 0
    foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -corner slow -slack_max $margin \
                        -group_path_count 5000 -endpoint_path_count 1] {
      set port [get_full_name [get_property $path_end startpoint]]
      if {[string match *rst_n $port] || $port eq "scan_en"} continue
      if {[get_name [get_property $path_end endpoint_clock]] ne $partition_clock} continue
      incr ends
      foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port]} {
          set cell [get_cells -of_objects $pin]
          dict set cells [get_full_name $cell] $cell
        }
      }
    }
    set count 0
    foreach cell [dict values $cells] {
      if {[catch {sta::sta_to_db_inst $cell} inst] || $inst in {"" NULL}} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} continue
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master]} continue
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell || [[ord::get_db] findMaster ${stem}SL] eq "NULL"} continue
      replace_cell $cell ${stem}SL
      incr count
    }
    incr total $count
    puts [format "eco: port setup pass %d, %d endpoints under %.1f ps at SS, %d cells to SLVT" $pass $ends $margin $count]
    if {!$count} break
  }
  puts "eco: $total cells on input ports' paths moved to SLVT"
}

if {![llength [info procs eco_base_level_clock_trim]]} {
  rename level_clock_trim eco_base_level_clock_trim
}
proc level_clock_trim {} {
  global port_input_setup_margin
  eco_base_level_clock_trim
  port_setup_swaps $port_input_setup_margin
}
