# The ECO's swaps and repairs on the routed database, round 1, 2 or 3
source [file dirname [info script]]/common.tcl

# Round 1 starts from the routed database and its swaps, each later round from the
# one before it
set round $::env(ECO_ROUND)
read_db $build/[expr {$round == 1 ? "route" : "eco"}].odb
foreach lef [cell_lefs SL] {
  read_lef -library $lef
}

set block [ord::get_db_block]
if {$round == 1} {
  set stream [open $build/eco_swaps.txt]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  close $stream
}

# Skew trim where the level has one, then electrical and hold repair with new cells,
# on the extracted parasitics of the ECO's first session, which the swaps leave in
# place. The swaps alone leave a slew miss on a long net, or a hold miss of a fraction
# of a ps on a port's path beside a late leaf, in some runs. Only new and resized
# cells move, and the block is rerouted only if something changed. Round 2 repairs
# what round 1's reroute moved, on a new extraction. Extraction drops the router's
# patch wires from the session's database, so round 2 writes its database only
# after a reroute of its own. Round 2's reroute moves nets too (in P38 it left two
# of its own repeaters' nets at 421 and 341 ps of slew), so round 3 repairs what
# round 2 moved, the same way, if round 2 changed anything.
set flavors [concat $flavors SL]
read_timing_libraries
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
# The touched reroute keeps the other wires, which extraction would leave without
# their patches, and the router then stops on broken nets (P57's round 2 crashed on
# 1,573). Such a round extracts in a session of its own.
set touched_reroute [expr {[info exists eco_reroute] && $eco_reroute eq "touched"}]
if {$round >= 2 && $touched_reroute && ![info exists ::env(ECO_EXTRACT_ONLY)]} {
  exec env ECO_EXTRACT_ONLY=1 openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    [info script] >@ stdout 2>@ stderr
} elseif {$round >= 2} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_round.spef
  if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
    exit
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/[expr {$round == 1 ? "eco" : "eco_round"}].spef
}
report_timing_summary eco_round${round}_before

if {![info exists clock_bottom_layer]} {
  set clock_bottom_layer M2
}
set ceiling $top_routing_layer
if {[info exists route_over_blocks] && $route_over_blocks} {
  set level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
  set ceiling [[[ord::get_db_tech] findRoutingLayer [expr {$level + 1}]] getName]
}
set_routing_layers -signal M2-$ceiling -clock $clock_bottom_layer-$ceiling
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set_global_routing_layer_adjustment M5 0.10
if {[info exists route_layer_adjustments]} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {$ceiling ne $top_routing_layer} {
  set_global_routing_layer_adjustment $ceiling 1.0
}

# Repeaters on nets whose extracted slew is near the limit. repair_design sees new
# and changed nets through wire-load models only (EST-0027), so it misses slew that
# comes from a long wire's resistance: the reset net of P33 ran 172 um on M3 and read
# 385 ps. A buffer halfway between the driver and the slow loads drives those loads.
# The limit is 8% under the library's 320 ps, since the reroute moves wires too.
proc slew_repeaters {limit} {
  global reports flavors repeaters_round_blocks
  set block [ord::get_db_block]
  set_max_transition $limit [current_design]
  set file $reports/eco_slew_pins.txt
  report_check_types -max_slew -violators -corner slow > $file
  set_max_transition 320 [current_design]
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream

  set loads {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    dict lappend loads [$net getName] [list $name $iterm]
  }

  # insert_buffer numbers cell and net names from one counter, so the two prefixes
  # must differ, or a cell and a wire of the netlist can share a name (P37).
  set count 0
  dict for {name iterms} $loads {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] found x0 y0
    } else {
      set bterm [lindex [$net getBTerms] 0]
      set box [$bterm getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sx 0
    set sy 0
    set pins {}
    foreach load $iterms {
      lassign $load pin iterm
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $pin
    }
    set n [llength $iterms]
    set x [expr {($x0 + $sx / $n) / 2000.0}]
    set y [expr {($y0 + $sy / $n) / 2000.0}]
    if {[info exists repeaters_round_blocks] && $repeaters_round_blocks} {
      lassign [repeater_round_blocks $x0 $y0 [expr {$sx / $n}] [expr {$sy / $n}]] x y
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_[lindex $flavors 0] -net $name \
      -load_pins [get_pins $pins] -location [list $x $y] -buffer_name eco_repeater -net_name eco_repeater_net
    incr count
  }
  puts "eco: $count repeaters on slow nets"
}

# A level whose partitions block its lower layers routes a net between the channels
# on either side of a partition round one of its ends, so a repeater halfway along the
# straight line lands on the partition and is legalized beside it, on one side or the
# other. In P67 round 3 put one on the east side of the engine, and the net from the
# west channel to it read 397 ps of slew. With repeaters_round_blocks set, such a
# repeater goes halfway along the way round the nearer end, outside the partition.
proc repeater_round_blocks {x0 y0 x1 y1} {
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set clearance 3000
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    if {$left > [$box xMin] || $right < [$box xMax]} continue
    if {max($y0, $y1) < [$box yMin] || min($y0, $y1) > [$box yMax]} continue
    set south [expr {[$box yMin] - $clearance}]
    set north [expr {[$box yMax] + $clearance}]
    set end [expr {abs($y0 - $south) + abs($y1 - $south) <= abs($y0 - $north) + abs($y1 - $north) ? $south : $north}]

    # Halfway along the path down (or up) from the driver, across and back
    set legs [list [expr {abs($y0 - $end)}] [expr {abs($x1 - $x0)}] [expr {abs($y1 - $end)}]]
    set half [expr {([lindex $legs 0] + [lindex $legs 1] + [lindex $legs 2]) / 2.0}]
    if {$half <= [lindex $legs 0]} {
      set x $x0
      set y [expr {$y0 + ($end > $y0 ? 1 : -1) * $half}]
    } elseif {$half <= [lindex $legs 0] + [lindex $legs 1]} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($half - [lindex $legs 0])}]
      set y $end
    } else {
      set x $x1
      set y [expr {$end + ($y1 > $end ? 1 : -1) * ($half - [lindex $legs 0] - [lindex $legs 1])}]
    }
    puts [format "eco: repeater round %s at (%.1f, %.1f)" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    break
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Clock sinks far from their leaf buffer move to the nearest leaf. Detailed placement
# after the tree can carry a register away from its cluster: in P33 one clock pin sat
# 73 um from its leaf and read 66 ps of slew at TT against 60.
proc clock_sink_moves {} {
  global clock_cluster
  set block [ord::get_db_block]
  if {![info exists clock_cluster]} {
    set clock_cluster {20 40}
  }
  set reach [expr {2 * [lindex $clock_cluster 1] * 1000}]

  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y]
  }

  set moved 0
  foreach leaf $leaves {
    lassign $leaf net x0 y0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) <= $reach} continue
      set best $net
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      foreach other $leaves {
        lassign $other candidate cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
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
  puts "eco: $moved clock sinks moved"
  return $moved
}

# Hold misses at a register's pin get a delay buffer on that pin's own branch. In
# P34, repair_timing -hold buffered the start of the reset input, which the reset
# register shares with the setup path to busy, and took 90 ps of setup from it.
proc endpoint_hold_buffers {margin {block_inputs 0}} {
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                        -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[$pin is_top_level_port]} continue
      if {$block_inputs} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < 40.0} continue
      }
      lappend pins [get_full_name $pin]
    }
    if {![llength $pins]} break
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold -net_name eco_hold_net
      incr added
    }
  }
  puts "eco: $added delay buffers at hold endpoints"
}

# Reroute of only what a round touched, for levels that set eco_reroute to "touched".
# By default a round destroys every signal wire and the router starts again from the
# guides, which on the coarse revision's engine is a full detailed route of two hours
# or more a round. The touched reroute destroys the wires of the nets of new, resized
# and moved cells and of nets whose pins changed (a clock sink moved to another leaf,
# a net split by a buffer), and in round 1 of the nets at the route stage's markers;
# the router keeps every other wire and routes those nets from their guides.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Nets named in a router message: a net's name, or an instance pin as inst/pin
proc eco_named_nets {message} {
  set block [ord::get_db_block]
  set names {}
  foreach token [split $message " \t\n(),'\""] {
    set token [string trimright $token ".:;"]
    if {$token eq ""} continue
    set net [$block findNet $token]
    if {$net eq "NULL" && [set slash [string last / $token]] > 0} {
      set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# Signal nets at the markers that the last detailed route left: the route stage's
# for round 1, the round before's for a later round
proc eco_marker_nets {round} {
  global reports
  set block [ord::get_db_block]
  set file [expr {$round == 1 ? "$reports/route_drc.rpt" : "$reports/eco_drc_[expr {$round - 1}].rpt"}]
  set names {}
  if {[file exists $file]} {
    set stream [open $file]
    foreach {-> name} [regexp -all -inline -line {net:(\S+)} [read $stream]] {
      if {[set net [$block findNet $name]] ne "NULL" && ![$net isSpecial]} {
        lappend names $name
      }
    }
    close $stream
  }
  return [lsort -unique $names]
}

# A marker that a reroute of its nets from the same guides leaves again comes from the
# pin's access geometry, not from the wires: P58's round 2 rerouted _11881_ and the
# clock root beside it, and the router left the same M2 spacing marker at its 18th
# iteration, where the root's wide M2 wire runs along the row over the cell's pin.
# From round 2 on, the cell whose pin on a marker's signal net lies under the marker
# moves, so that its pins and the router's access points move with it:
#   1. by one to four free sites in its own row, nearest first and east before west;
#   2. else to the nearest free place in the two rows above or below (up to 40 sites
#      east or west; at each distance the nearer row first, above before below), in
#      that row's orientation, which takes the pin off a wire that runs along the row;
#   3. else, where the cell's SYMMETRY allows, it is mirrored about its vertical axis
#      in its own place (R0 and MY, MX and R180). In P59 a mirror alone moved the pin
#      along the same wire and the router left a short in its place.
# Its nets are then rerouted as a moved cell's. Cells on clock nets and sequential
# cells stay as they are. Detailed placement sets every cell it places to its row's
# orientation, so a mirror is applied after it (eco_marker_mirror), and the
# check_placement after the round checks every move. Returns the cells to mirror;
# moves are made at once.
# Whether a w by h place at (nx, ny) is clear of the boxes in near (xMin yMin xMax yMax)
proc eco_free_at {near nx ny w h} {
  foreach box $near {
    lassign $box a b c d
    if {$d <= $ny || $b >= $ny + $h || $c <= $nx || $a >= $nx + $w} continue
    return 0
  }
  return 1
}

proc eco_row_at {x y w} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $w <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

proc eco_marker_nudge {round} {
  global reports
  set block [ord::get_db_block]
  set file $reports/eco_drc_[expr {$round - 1}].rpt
  set mirror {}
  if {$round < 2 || ![file exists $file]} {
    return $mirror
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach record [split [regsub -all {violation type:} $text "\x01"] "\x01"] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $record -> x1 y1 x2 y2]} {
      continue
    }
    set mx [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set my [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    set cells {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $record] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} continue
        set clocked 0
        foreach other [$inst getITerms] {
          set onet [$other getNet]
          if {$onet ne "NULL" && [$onet getSigType] eq "CLOCK"} {
            set clocked 1
          }
        }
        set box [$inst getBBox]
        if {$clocked || $mx < [$box xMin] || $mx > [$box xMax] || $my < [$box yMin] || $my > [$box yMax]} continue
        lappend cells [$inst getName]
      }
    }
    set where "([format %.3f [expr {$mx / double($dbu)}]], [format %.3f [expr {$my / double($dbu)}]])"
    foreach name [lsort -unique $cells] {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set w [expr {[$box xMax] - [$box xMin]}]
      set h [expr {[$box yMax] - [$box yMin]}]
      lassign [$inst getLocation] x y
      set near {}
      foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= $y - 2 * $h || [$obox yMin] >= $y + 3 * $h} continue
        if {[$obox xMax] <= $x - 41 * $site || [$obox xMin] >= $x + $w + 41 * $site} continue
        lappend near [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
      }
      set done 0
      foreach step {1 -1 2 -2 3 -3 4 -4} {
        set nx [expr {$x + $step * $site}]
        if {[eco_row_at $nx $y $w] eq "NULL" || ![eco_free_at $near $nx $y $w $h]} continue
        $inst setPlacementStatus PLACED
        $inst setLocation $nx $y
        puts "eco: round $round moves $name by $step sites at the marker $where"
        set done 1
        break
      }
      for {set step 0} {!$done && $step <= 40} {incr step} {
        foreach rows {1 2} {
          foreach dx [lsort -unique -integer [list $step [expr {-$step}]]] {
            foreach dy [list [expr {$rows * $h}] [expr {-$rows * $h}]] {
              set nx [expr {$x + $dx * $site}]
              set ny [expr {$y + $dy}]
              if {![eco_free_at $near $nx $ny $w $h]} continue
              set row [eco_row_at $nx $ny $w]
              if {$row eq "NULL"} continue
              $inst setPlacementStatus PLACED
              $inst setOrient [$row getOrient]
              $inst setLocation $nx $ny
              puts "eco: round $round moves $name by $rows rows [expr {$dy > 0 ? "up" : "down"}] and $dx sites at the marker $where"
              set done 1
              break
            }
            if {$done} break
          }
          if {$done} break
        }
      }
      if {!$done && [[$inst getMaster] getSymmetryY]} {
        puts "eco: round $round mirrors $name at the marker $where"
        lappend mirror $name
        set done 1
      }
      if {!$done} {
        puts "eco: round $round finds no free place or mirror for $name at the marker $where"
      }
    }
  }
  return $mirror
}

# Mirrors of eco_marker_nudge, after detailed placement: the lower left corner stays
proc eco_marker_mirror {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  return [llength $names]
}

proc eco_reroute_touched {round before} {
  global reports
  set block [ord::get_db_block]
  lassign $before insts nets
  lassign [eco_snapshot] insts_after nets_after
  set reroute {}
  dict for {name state} $insts_after {
    if {[dict exists $insts $name] && [dict get $insts $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  set marker_nets [eco_marker_nets $round]
  foreach name $marker_nets {
    dict set reroute $name 1
  }
  set count [eco_destroy_wires [dict keys $reroute]]
  puts "eco: round $round reroutes $count nets, [llength $marker_nets] of them at the last route's markers"

  # The router can stop on a pin without an access point, on a net that the round did
  # not touch (DRT-1231). That net's wire goes too, and the router runs again. The
  # error that detailed_route raises holds only the message's number, and the pin is
  # named in its log line, so the router's log is read back as well (P62 stopped on
  # "DRT-1231" with no name to reroute).
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set errors [regexp -all -inline -line {^\[ERROR DRT-[0-9]+\].*$} $log]
    set message [join [concat [list $message] $errors] "; "]
    set names [eco_named_nets $message]
    if {$attempt >= 3 || ![llength $names]} {
      error "eco: detailed route of round $round stopped: $message"
    }
    set count [eco_destroy_wires $names]
    puts "eco: detailed route of round $round stopped ($message); $count more nets rerouted"
  }
}

# One round of repair on the parasitics loaded, then legalization and a reroute
proc eco_round {round} {
  global block reports clock_bottom_layer top_routing_layer eco_reroute partition_input_hold_margin
  global_route -start_incremental
  set old {}
  set locked {}
  set touched_mode [expr {[info exists eco_reroute] && $eco_reroute eq "touched"}]
  if {$touched_mode} {
    set before [eco_snapshot]
    file delete $reports/eco_drc_$round.rpt
  }
  foreach inst [$block getInsts] {
    dict set old [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$round == 1 && [llength [info procs level_clock_trim]]} {
    level_clock_trim
  }
  set moved [clock_sink_moves]
  set mirror {}
  if {$touched_mode} {
    set mirror [eco_marker_nudge $round]
  }
  slew_repeaters 295
  repair_design -slew_margin 5 -cap_margin 5

  # The trim and the hold buffers cost the top 50 ps of setup in a trial run, on a
  # scan input that runs 250 um from the south edge to bank 1 behind one buffer.
  # Setup is repaired again, by sizing, flavor and repeaters but without removing
  # buffers, which would take back hold and slew repairs. A pin swap reroutes a
  # routed net (in P33 it moved the 172 um reset net to M3), so only round 1 swaps
  # pins, and round 2 repairs what its reroute did. The 10 ps margin covers the
  # difference between this extraction and sign-off's, which read the engine's
  # wake[2] output 5.6 ps slower in P42 (+5.4 ps here, -0.16 ps there).
  set pin_swaps [expr {$round == 1 ? {} : {-skip_pin_swap}}]
  if {[sta::worst_slack -max -corner slow] < 10.0} {
    repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_buffer_removal {*}$pin_swaps
  }
  endpoint_hold_buffers 5
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10

  # Hold into a partition read worse in flat timing than at this level on the
  # partition's view: in P67 a scan input into the engine kept +5.4 ps here and
  # missed by 2.7 ps flat. A level may keep a wider margin on its partitions' inputs
  # where setup allows.
  if {[info exists partition_input_hold_margin]} {
    endpoint_hold_buffers $partition_input_hold_margin 1
  }

  # A resized cell may now overlap its neighbours, so it moves with the new ones
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name]} {
      incr added
    } elseif {[dict get $old $name] ne [[$inst getMaster] getName]} {
      incr resized
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  puts "eco: round $round, $added new cells, $resized resized"
  detailed_placement
  incr moved [eco_marker_mirror $mirror]
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental

  # By default every signal wire goes and the router starts again from the guides.
  # Rerouting only the new cells' nets once stopped on DRT-1231, a pin with no access
  # point on a net that the ECO had not touched; the touched reroute above adds such
  # nets and runs the router again.
  if {!($added || $resized || $moved) && !($touched_mode && [llength [eco_marker_nets $round]])} {
    return 0
  }
  set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
  if {$touched_mode} {
    eco_reroute_touched $round $before
  } else {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1
  }
  return 1
}

if {![eco_round $round]} {
  puts "eco: round $round changed nothing"
  if {$round >= 2} {
    # The database of the round before stands, and no later round is needed
    close [open $build/eco_settled w]
    exit
  }
}

check_placement -verbose
connect_supplies
write_checkpoint eco
