# indri_dir settings of the coarse revision: the base's, with the register tree of
# dir_clk split at its entry into a west and an east half.
source [file dirname [file dirname [file normalize [info script]]]]/indri_dir.tcl

# The ECO reroutes the whole top in each round, as the base's does, and the clock-trim
# stage balances the rerouted clock wires afterwards (P50). Rerouting only the nets that
# a round touched (set eco_reroute touched) left 5,370 markers after round 1 of P65:
# that round added 1,383 cells in the 12 um channels, 756 of them trim delays, and the
# 2,101 rerouted nets could not get past the wires that stayed (shorts, 2,968, most on
# M3 in the channels beside the engine).

# ECO repeaters on nets between the vertical channels go round the engine's nearer
# end, and partition inputs keep 25 ps of hold at FF where setup allows. In P67 a scan
# input into the engine kept +5.4 ps here and missed by 2.7 ps in flat timing; in P70
# it kept at least 12 ps here and missed by 8.9 ps flat. An input port's paths start
# at the mean clock arrival of the level that is timed, and P70's flat mean at FF
# (311.2 ps, a bank register) came 37 ps before this level's (348.0 ps).
set repeaters_round_blocks 1
set partition_input_hold_margin 25

# The partitions block M1 to M6, and the top routes up to M7, which runs north and
# south, so no wire crosses the engine from one vertical channel to the other except
# through the south or north channel. In P65 the tree builder, which places its
# buffers by the sinks' geometry alone, put the inner buffers of the whole tree in the
# west channel; three level-4 nets fed sinks in the east channel from there, and one
# of them, at y = 120 um, routed about 200 um round the engine's south end, with 155 ps
# of wire delay at FF and 50 fF of load. The skew trim then padded every other group
# to that net's latency (649.8 ps at SS, against 595) with 756 delay buffers.
# Here the tree is split at the clock entry in the south channel: the entry drives one
# buffer for each half, each half takes the sinks on its side of the engine's center
# line, and the tree builder builds each half as a tree of its own. In a trial on P63's
# placement no tree net then crossed the engine (three did before); the entry's net runs
# along the south channel only.
if {![llength [info procs base_level_clock_setup]]} {
  rename level_clock_setup base_level_clock_setup
}
proc level_clock_setup {} {
  global tree_nets clock_root_buffer
  base_level_clock_setup
  set block [ord::get_db_block]
  set tree [$block findNet dir_clk_tree]
  if {$tree eq "NULL"} {
    error "cts: no dir_clk_tree net to split"
  }
  lassign [[[$tree getFirstOutput] getInst] getLocation] entry_x entry_y
  set engine [[$block findInst u_engine] getBBox]
  set middle [expr {([$engine xMin] + [$engine xMax]) / 2}]
  set offset 6000
  set west [clock_cell $clock_root_buffer dir_clk_west $tree [expr {[$engine xMin] - $offset}] $entry_y]
  set east [clock_cell $clock_root_buffer dir_clk_east $tree [expr {[$engine xMax] + $offset / 2}] $entry_y]
  set counts {0 0}
  foreach iterm [$tree getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in {dir_clk_west dir_clk_east}} continue
    lassign [$inst getLocation] x y
    set side [expr {$x + [[$inst getMaster] getWidth] / 2 < $middle ? $west : $east}]
    $iterm disconnect
    $iterm connect $side
    lset counts [expr {$side eq $west ? 0 : 1}] [expr {[lindex $counts [expr {$side eq $west ? 0 : 1}]] + 1}]
  }
  set index [lsearch -exact $tree_nets [$tree getName]]
  set tree_nets [lreplace $tree_nets $index $index [$west getName] [$east getName]]
  puts "cts: dir_clk split at the entry, [lindex $counts 0] sinks west and [lindex $counts 1] east of the engine"
}

# The tree builder legalizes a buffer whose tree point falls on the engine into the
# nearest free site, which can lie on the far side of the engine from its half of the
# tree (an east branch buffer went to x = 130.5 um in a trial of the split tree).
# Every buffer of each half that stands on the other side of the engine moves beside
# its sinks, to their center held just outside the engine on its own half's side,
# before the chains and the skew trim; detailed placement legalizes it there.
proc clock_half_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach half {west east} {
    set nets [list [[[$block findInst dir_clk_$half] findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend found $inst $half
        lappend nets $output
      }
    }
  }
  return $found
}

proc clock_side_fix {} {
  set block [ord::get_db_block]
  set engine [[$block findInst u_engine] getBBox]
  set x0 [$engine xMin]
  set x1 [$engine xMax]
  set moved 0
  set wrong 0
  foreach {inst half} [clock_half_buffers] {
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x y
    set center [expr {$x + $width / 2}]
    if {!($half eq "east" && $center < $x0) && !($half eq "west" && $center > $x1)} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr sum_x $sink_x
      incr sum_y $sink_y
      incr count
    }
    set new_x [expr {$count ? $sum_x / $count : $x}]
    set new_y [expr {$count ? $sum_y / $count : $y}]
    set new_x [expr {$half eq "west" ? min($new_x, $x0 - $width - 1000) : max($new_x, $x1 + 1000)}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    puts [format "cts: %s of the %s half moved from (%.1f, %.1f) to (%.1f, %.1f), beside its %d sinks" \
      [$inst getName] $half [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$new_x / 1000.0}] \
      [expr {$new_y / 1000.0}] $count]
    incr moved
  }
  if {$moved} {
    detailed_placement
  }
  return $moved
}

# The skew trim of the base, with one change for the ECO's trim on extracted parasitics.
# A group's first pad takes the group driver's place on its feed net, whose extracted
# network keeps the driver's old pin only as an inner node: the new pad's input then
# reads the feed net's driver arrival with no wire delay. On P70's database a pad put
# on a leaf's place on the 21-load net of wire2509 read 376.0 ps at its input, where
# the leaf's input had read 424.5 ps. The trim's next round saw each padded group early
# by its feed wire and padded it again: in P70, round 2's spread rose from 93.6 to
# 110.5 ps, and the leaves on that net ended 60 to 70 ps after the trim's latest group
# (up to 647.2 ps at SS), which failed the port-register skew. Here the feed wire's
# delay at the driver's input, read just before its first pad goes in, is added back
# to that group's arrivals in the rounds after. The placement-estimate trim of the
# clock-tree stage estimates every net again each round and is unchanged.
proc feed_wire_delay {driver input net} {
  set source [$net getFirstOutput]
  if {$source eq "NULL"} {
    return 0.0
  }
  set escape {[ \\[ ] \\]}
  set at_input [clock_arrival [get_pins [string map $escape [$driver getName]]/$input]]
  set at_source [clock_arrival [get_pins [string map $escape [[$source getInst] getName]]/[[$source getMTerm] getName]]]
  return [expr {$at_input - $at_source}]
}

proc trim_clock_groups {prefix parasitics} {
  global flavors partition_clock
  set pad BUFx4_ASAP7_75t_[lindex $flavors 0]
  set padded 0
  set gates [partition_root_gates]
  set lost {}

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set step 30.0
    set added {}
    set before {}
    for {set round 1} {$round <= 5} {incr round} {
      if {$parasitics eq "placement"} {
        estimate_parasitics -placement
      }
      set groups {}
      foreach clock_pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $clock_pin]
        set driver [[$iterm getNet] getFirstOutput]
        dict lappend groups [$driver getInst] [clock_arrival $clock_pin]
      }
      foreach {gate pin} $gates {
        if {$clock_name ne $partition_clock} continue
        set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
        set latency [partition_latency [[[$pin getInst] getMaster] getName]]
        dict set groups $gate [list [expr {[clock_arrival [get_pins $name]] + $latency}]]
      }
      set means {}
      dict for {driver arrivals} $groups {
        set wire [expr {[dict exists $lost $driver] ? [dict get $lost $driver] : 0.0}]
        dict set means $driver [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $wire}]
      }

      # One buffer's delay, from the groups padded in the round before
      set steps {}
      dict for {driver count} $added {
        lappend steps [expr {([dict get $means $driver] - [dict get $before $driver]) / $count}]
      }
      if {[llength $steps]} {
        set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
      }

      set latest [tcl::mathfunc::max {*}[dict values $means]]
      set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]
      set last [lindex [lsort -real -stride 2 -index 1 $means] end-1]
      puts [format "%s: %s balance round %d, %d groups, latest %.1f ps at %s, spread %.1f ps, %.1f ps a buffer" \
        $prefix $clock_name $round [dict size $means] $latest [$last getName] $spread $step]
      if {$spread <= max(15.0, $step + 1.0) || $round == 5} break

      # Only groups under the latest get pads, so a latest group that moves by half a
      # pad follows another group's pads, and more rounds would only delay the tree
      if {$round > 1 && $latest > $previous + $step / 2.0} {
        error [format "%s: %s group at %s moved from %.1f to %.1f ps with the pads" \
          $prefix $clock_name [$last getName] $previous $latest]
      }
      set previous $latest
      set added {}
      set before $means
      dict for {driver mean} $means {
        set count [expr {int(($latest - $mean) / $step + ($round == 1 ? 0.0 : 0.25))}]
        if {$count < 1} continue
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        set net [$iterm getNet]
        if {$parasitics ne "placement" && ![dict exists $lost $driver]} {
          dict set lost $driver [feed_wire_delay $driver $input $net]
        }
        $iterm disconnect
        lassign [$driver getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
          set net [clock_cell $pad ${prefix}pad_[incr padded] $net $x $y]
        }
        $iterm connect $net
        dict set added $driver $count
      }
    }
    if {$clock_name eq $partition_clock} {
      fine_trim_gates_fed $prefix $parasitics $latest $lost
    }
  }
  if {[dict size $lost]} {
    puts [format "%s: %d padded groups counted with their feed wires' extracted delay, at most %.1f ps" \
      $prefix [dict size $lost] [tcl::mathfunc::max {*}[dict values $lost]]]
  }
  puts "$prefix: $padded delay buffers in the trees"
}

# The base's fine trim of the partitions' root gates, with the feed wires of the gates
# that the rounds above padded added back in the same way.
proc fine_trim_gates_fed {prefix parasitics latest lost} {
  set tolerance 4.0
  set swapped 0
  foreach {gate pin} [partition_root_gates] {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set latency [partition_latency [[[$pin getInst] getMaster] getName]]
    set pads {}
    set net [[$gate findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match *clkpad_* [$inst getName]] && ![string match clkchain_* [$inst getName]]} break
      lappend pads $inst
      set net [[$inst findITerm A] getNet]
    }
    set wire [expr {[dict exists $lost $gate] ? [dict get $lost $gate] : 0.0}]
    set mean [expr {[clock_arrival [get_pins $name]] + $latency + $wire}]
    set start $mean
    foreach inst $pads {
      if {$latest - $mean <= $tolerance} break
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} continue
      set cell [get_cells [$inst getName]]
      replace_cell $cell ${stem}R
      if {$parasitics eq "placement"} {
        estimate_parasitics -placement
      }
      set now [expr {[clock_arrival [get_pins $name]] + $latency + $wire}]
      if {$now - $latest > $tolerance} {
        replace_cell $cell $master
        if {$parasitics eq "placement"} {
          estimate_parasitics -placement
        }
        break
      }
      set mean $now
      incr swapped
    }
    puts [format "%s: %s from %.1f to %.1f ps against %.1f ps, %d buffers ahead" $prefix [$gate getName] $start $mean $latest [llength $pads]]
  }
  puts "$prefix: $swapped buffers ahead of the partitions' gates moved to RVT"
}

if {![llength [info procs base_level_clock_finish]]} {
  rename level_clock_finish base_level_clock_finish
}
# The tree builder moves each half's buffer to its half's center and buffers the
# entry's net, whose repeater then fed the east half from the west channel (251 ps at
# FF at global route in a trial). The two buffers go back into the south channel,
# beside the vertical channels, and the entry's net loses its repeaters.
proc clock_taps_south {} {
  set block [ord::get_db_block]
  set engine [[$block findInst u_engine] getBBox]
  set tree [$block findNet dir_clk_tree]
  set taps [list [$block findInst dir_clk_west] [$block findInst dir_clk_east]]
  set removed 0
  while 1 {
    set repeaters {}
    foreach iterm [$tree getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {$inst in $taps || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend repeaters $inst
    }
    if {![llength $repeaters]} break
    foreach inst $repeaters {
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $tree
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  lassign [[[$tree getFirstOutput] getInst] getLocation] entry_x entry_y
  [lindex $taps 0] setLocation [expr {[$engine xMin] - 6000}] $entry_y
  [lindex $taps 1] setLocation [expr {[$engine xMax] + 3000}] $entry_y
  foreach tap $taps {
    $tap setPlacementStatus PLACED
  }
  detailed_placement
  puts "cts: the halves' buffers back in the south channel, $removed repeaters off the entry's net"
}

# The tree builder's clusters follow the sinks' spread, which in a 12 um channel runs
# lengthwise: in P67 one leaf net of the east half reached 20 registers from y = 2 to
# 110 um, and 26 clock pins on it and on one other leaf read 61 to 70 ps of slew at TT
# against 60. A leaf whose registers span more than the limit is cut, along its longer
# side, into parts of equal count that each span less; the part nearest the leaf
# buffer stays on it, and each other part gets a buffer of the same cell, driven from
# the leaf buffer's input and placed at its registers' center, so that every part
# keeps the tree's depth. The skew trim after it balances the new leaves.
proc clock_leaf_split {limit} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set sinks {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height > $limit} {
      lappend leaves $net $sinks [expr {$height > $width ? 2 : 1}] [expr {$width + $height}]
    }
  }

  set added 0
  foreach {net sinks axis span} $leaves {
    set buffer [[$net getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    set sorted [lsort -integer -index $axis $sinks]
    set parts [expr {int(ceil(double($span) / $limit)) + 1}]
    set size [expr {int(ceil(double([llength $sorted]) / $parts))}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set groups {}
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
    }

    # The part whose center lies nearest the buffer keeps it
    set centers {}
    set nearest 0
    set best 1e12
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set distance [expr {abs([lindex $center 0] - $buffer_x) + abs([lindex $center 1] - $buffer_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [llength $centers]
      }
      lappend centers $center
    }
    set index 0
    foreach group $groups center $centers {
      if {$index != $nearest} {
        set name [$buffer getName]_part$index
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
          append name _next
        }
        set part [odb::dbInst_create $block [$buffer getMaster] $name]
        set part_net [odb::dbNet_create $block ${name}_net]
        $part_net setSigType CLOCK
        [$part findITerm A] connect $input
        [$part findITerm Y] connect $part_net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $part_net
        }
        $part setLocation [expr {[lindex $center 0] - [[$buffer getMaster] getWidth] / 2}] [lindex $center 1]
        $part setPlacementStatus PLACED
        incr added
      }
      incr index
    }
    puts [format "cts: leaf %s, %d registers over %.1f um, cut into %d parts" [$net getName] \
      [llength $sinks] [expr {$span / 1000.0}] [llength $groups]]
  }
  if {$added} {
    detailed_placement
  }
  puts "cts: $added leaf buffers added for long leaves"
  return $added
}

proc level_clock_finish {} {
  clock_taps_south
  # Parts of equal count can still span more than the limit where a leaf's registers
  # stand in clusters: in P70 leaf 26 of the east half had 5 registers at y = 236 to
  # 246 um and 15 at y = 310 to 314 um, and its first part took the 5 and 2 of the 15
  # (95.1 um; 61.2 ps of clock slew at TT). The cut runs again on the parts until none
  # spans more; on P70's clock-tree database a second cut found 5 such leaves.
  for {set pass 1} {[clock_leaf_split 60000]} {incr pass} {
    if {$pass == 4} {
      error "cts: leaves still longer than 60 um after 4 cuts"
    }
  }
  for {set pass 1} {[clock_side_fix]} {incr pass} {
    if {$pass == 4} {
      error "cts: clock buffers still on the other side of the engine from their half of the tree after 4 passes"
    }
  }
  base_level_clock_finish
}
