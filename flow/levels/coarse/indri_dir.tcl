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

# Input ports' paths keep 30 ps of hold at FF on the tree's placement estimates. An
# input port's budget starts at the mean clock arrival of the level that is timed:
# this level's registers alone here, every register of the hierarchy in flat timing,
# where the partitions' registers bring the mean earlier at FF. In P72 the handler
# port's command buffer kept +4.8 ps here on hdl_cmd_data and missed by 12.4 ps in flat
# timing, a gap of 17.2 ps. The ECO keeps 5 ps of its own on top of what is added here.
set port_input_hold_margin 30

# Global routing keeps 5% of M5 and 10% of M7 in reserve (10% and 25% before). With
# the reset registers kept apart the top was placed anew, and 248 of its nets, 40 of
# them the register file's, joined cells on both sides of the engine (181 in P72), each
# routed round the engine's ends: the global router then left 1,697 of overflow on
# M5 and M7 after its 50 iterations. With this reserve, a trial on the same clock-tree
# database routed with none after 37 (P72 needed 36 with the old reserve).
set route_layer_adjustments {M5 0.05 M7 0.10}

# One reset register for each partition. They are equal, so synthesis had merged them
# into one: in P72 bank_rst_n_q[2] drove the dir_rst_n pins of the engine and of all
# four banks from the west channel at y = 122 um, and the ECO's third round put a
# repeater on that net whose reroute went round the engine (356.6 ps of slew at SS,
# against 320). Kept apart, each register is placed by its own partition's pin.
set kept_registers {*bank_rst_n_q *engine_rst_n_q}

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

# Pads shared by siblings. The base's trim pads each group on its own, so that in P72
# 852 pads stood in the top's tree, 672 of them repeated on sibling chains: the 9
# leaves fed by wire2511, for one, each had 4 or more pads of their own. The pads
# toggle in every cycle, idle or not, and took 1.60 of the top's 5.67 mW at idle
# (P72, the idle window of the targets' power run, SS). Here each round's counts are
# shared where they can be: when every load of a clock net leads, through pads only,
# to a group or a shared point that gets pads in the round, the least of their counts
# goes ahead of that net's driver instead, and the loads keep the rest. This repeats
# up the tree. The pads are BUFx2 of the tree's flavor: in a chain on P72's routed
# database they gave 19.7 ps each at SS for 1.07 uW at idle, where BUFx4 gave 26.1 ps
# for 1.87 uW.
proc trim_pad {inst} {
  return [expr {[regexp {pad_[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

proc clock_input_name {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# The net at the head of a cell's chain of pads
proc pad_chain_head {inst} {
  set net [[$inst findITerm [clock_input_name $inst]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [trim_pad [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Counts of one round, {cell count}, shared up the tree; returns {cell count} for the
# groups and the shared points, and {shared point {groups below}}
proc share_pad_counts {counts} {
  set nodes $counts
  set below {}
  dict for {node count} $counts {
    dict set below $node [list $node]
  }
  set shared {}
  while 1 {
    set heads {}
    dict for {node count} $nodes {
      if {$count < 1} continue
      dict lappend heads [pad_chain_head $node] $node
    }
    set changed 0
    dict for {net members} $heads {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength $members] < 2} continue
      set point [$driver getInst]
      if {![string match BUF* [[$point getMaster] getName]] || [trim_pad $point]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads != [llength $members]} continue
      set least [tcl::mathfunc::min {*}[lmap member $members {dict get $nodes $member}]]
      set groups {}
      foreach member $members {
        dict set nodes $member [expr {[dict get $nodes $member] - $least}]
        lappend groups {*}[dict get $below $member]
      }
      dict set nodes $point [expr {([dict exists $nodes $point] ? [dict get $nodes $point] : 0) + $least}]
      if {[dict exists $below $point]} {
        lappend groups {*}[dict get $below $point]
      }
      dict set below $point $groups
      dict set shared $point $groups
      set changed 1
    }
    if {!$changed} break
  }
  return [list $nodes $shared]
}

proc trim_clock_groups {prefix parasitics} {
  global flavors partition_clock
  set pad BUFx2_ASAP7_75t_[lindex $flavors 0]
  set padded 0
  set hoisted 0
  set gates [partition_root_gates]
  # Feed-wire delay that extraction no longer sees, by the cell whose first pad took
  # its place, and the shared points above each group
  set lost {}
  set above {}
  # Pads that this trim put ahead of each cell
  set own {}

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set step 20.0
    set added {}
    set before {}
    for {set round 1} {$round <= 5} {incr round} {
      if {$parasitics eq "placement"} {
        estimate_parasitics -placement
      }
      set means [group_means $clock_name $gates $lost $above]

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
      # On placement estimates the rounds stop within one and a half pads: the ECO
      # trims again on extracted parasitics, which read 101.5 ps of spread on P72's
      # routed tree after 25.6 ps here. In a trial on P72's placement, rounds 3 to 5
      # added 85 pads and took the spread from 25.1 to 20.6 ps.
      set enough [expr {$parasitics eq "placement" ? max(15.0, 1.5 * $step) : max(15.0, $step + 1.0)}]
      if {$spread <= $enough || $round == 5} break

      # Only groups under the latest get pads, so a latest group that moves by half a
      # pad follows another group's pads, and more rounds would only delay the tree
      if {$round > 1 && $latest > $previous + $step / 2.0} {
        error [format "%s: %s group at %s moved from %.1f to %.1f ps with the pads" \
          $prefix $clock_name [$last getName] $previous $latest]
      }
      set previous $latest
      set added {}
      set before $means

      # The target is the lowest level that every group can reach by giving up the
      # pads directly ahead of it; groups above it lose pads, the nearest first, and
      # groups under it get pads
      set target [tcl::mathfunc::max {*}[lmap {driver mean} $means {
        expr {$mean - [llength [tail_pads $driver]] * $step}
      }]]
      if {$target > $latest - $step / 2.0} {
        set target $latest
      }
      set removed 0
      dict for {driver mean} $means {
        if {$mean - $target < $step / 2.0} continue
        set count [expr {min(int(($mean - $target) / $step + 0.5), [llength [tail_pads $driver]])}]
        incr removed [remove_tail_pads $prefix $parasitics $driver $count own lost]
      }
      if {$removed} {
        puts [format "%s: %s round %d takes %d pads off groups above %.1f ps" $prefix $clock_name $round $removed $target]
      }
      dict for {driver mean} $means {
        set count [expr {int(($target - $mean) / $step + ($round == 1 ? 0.0 : 0.25))}]
        if {$count >= 1} {
          dict set added $driver $count
        }
      }
      lassign [share_pad_counts $added] counts shared
      dict for {point groups} $shared {
        foreach group $groups {
          dict lappend above $group $point
        }
      }

      # Feed wires are read before any pad goes in
      set places {}
      dict for {cell count} $counts {
        if {$count < 1} continue
        set input [clock_input_name $cell]
        if {$parasitics ne "placement" && ![dict exists $lost $cell]} {
          dict set lost $cell [feed_wire_delay $cell $input [[$cell findITerm $input] getNet]]
        }
        lappend places $cell $input $count
      }
      foreach {cell input count} $places {
        dict incr own $cell $count
        set iterm [$cell findITerm $input]
        set net [$iterm getNet]
        $iterm disconnect
        lassign [$cell getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
          set net [clock_cell $pad ${prefix}pad_[incr padded] $net $x $y]
        }
        $iterm connect $net
        if {[dict exists $shared $cell]} {
          incr hoisted $count
        }
      }
      set total [tcl::mathop::+ 0 {*}[dict values $added]]
      puts [format "%s: %s round %d pads %d groups with %d pads in all, %d of them shared ahead of %d points" \
        $prefix $clock_name $round [dict size $added] [tcl::mathop::+ 0 {*}[dict values $counts]] \
        [tcl::mathop::+ 0 {*}[lmap point [dict keys $shared] {dict get $counts $point}]] [dict size $shared]]
    }
    if {[share_own_pads $prefix $parasitics padded own lost above]} {
      if {$parasitics eq "placement"} {
        estimate_parasitics -placement
      }
      set means [group_means $clock_name $gates $lost $above]
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      puts [format "%s: %s after sharing, latest %.1f ps, spread %.1f ps" $prefix $clock_name $latest \
        [expr {$latest - [tcl::mathfunc::min {*}[dict values $means]]}]]
    }
    if {$clock_name eq $partition_clock} {
      set compensation {}
      foreach {gate pin} $gates {
        dict set compensation $gate [lost_wire $lost $above $gate]
      }
      fine_trim_gates_fed $prefix $parasitics $latest $compensation
    }
  }
  if {[dict size $lost]} {
    puts [format "%s: %d padded cells counted with their feed wires' extracted delay, at most %.1f ps" \
      $prefix [dict size $lost] [tcl::mathfunc::max {*}[dict values $lost]]]
  }
  set pads 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}pad_\[0-9\]+\$" [$inst getName]]} {
      incr pads
    }
  }
  puts "$prefix: $pads delay buffers in the trees, $hoisted of them placed ahead of shared points within the rounds"
}

# Mean clock arrival of each group of one clock: a leaf's registers by the cell that
# drives them, or a partition behind its root gate at its registers' middle latency,
# with the feed wires that extraction no longer sees
proc group_means {clock_name gates lost above} {
  global partition_clock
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
    dict set means $driver [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [lost_wire $lost $above $driver]}]
  }
  return $means
}

# The pads directly ahead of a cell, nearest it first
proc tail_pads {cell} {
  set pads {}
  set net [[$cell findITerm [clock_input_name $cell]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [trim_pad [$driver getInst]]} {
    lappend pads [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $pads
}

# Takes the nearest pads off a cell. A cell that comes back onto an extracted net
# reads no wire on it, so when the first pad of its chain was extracted, that pad's
# feed wire is read before it goes and counts as the cell's lost feed wire. The short
# nets between pads that stand together are left out.
proc remove_tail_pads {prefix parasitics cell count own_name lost_name} {
  upvar $own_name own $lost_name lost
  set input [$cell findITerm [clock_input_name $cell]]
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set last [[$net getFirstOutput] getInst]
    if {![trim_pad $last]} {
      error "$prefix: no pad ahead of [$cell getName] to take off"
    }
    set feed [[$last findITerm A] getNet]
    set source [$feed getFirstOutput]
    set mine [regexp "^${prefix}pad_\[0-9\]+\$" [$last getName]]
    if {$parasitics ne "placement" && !$mine && ($source eq "NULL" || ![trim_pad [$source getInst]])} {
      dict set lost $cell [feed_wire_delay $last A $feed]
    }
    $input disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $net
    $input connect $feed
    if {$mine} {
      dict incr own $cell -1
    }
  }
  return $count
}

# Once the rounds are done, the pads that this trim put ahead of each cell are shared
# again in the same way, over all rounds: in a trial on P72's placement, 284 pads stood
# after the rounds, 120 of them repeated on nets whose every load had some. Pads come
# off the end of each chain nearest its cell, and the shared point's pads go ahead of
# its driver. A cell taken off an extracted net reads no wire on it when it comes back
# (on P72's extraction, a buffer fed over 29.9 ps of wire read none after a pad came
# off), so its lost feed wire still counts; a new shared point's is read first.
# Returns the number of pads that the sharing saved.
proc share_own_pads {prefix parasitics counter own_name lost_name above_name} {
  upvar $counter padded $own_name own $lost_name lost $above_name above
  global flavors
  set pad BUFx2_ASAP7_75t_[lindex $flavors 0]
  set block [ord::get_db_block]
  set before [tcl::mathop::+ 0 {*}[dict values $own]]
  lassign [share_pad_counts [dict filter $own value {[1-9]*}]] counts shared
  if {![dict size $shared]} {
    puts "$prefix: no pads to share after the rounds"
    return 0
  }
  dict for {cell count} $counts {
    set old [expr {[dict exists $own $cell] ? [dict get $own $cell] : 0}]
    if {$count > $old && $parasitics ne "placement" && ![dict exists $lost $cell]} {
      dict set lost $cell [feed_wire_delay $cell A [[$cell findITerm A] getNet]]
    }
  }
  dict for {point groups} $shared {
    foreach group $groups {
      dict lappend above $group $point
    }
  }
  dict for {cell count} $counts {
    set old [expr {[dict exists $own $cell] ? [dict get $own $cell] : 0}]
    set input [$cell findITerm [clock_input_name $cell]]
    for {set index $count} {$index < $old} {incr index} {
      set net [$input getNet]
      set last [[$net getFirstOutput] getInst]
      if {![regexp "^${prefix}pad_\[0-9\]+\$" [$last getName]]} {
        error "$prefix: [$last getName] ahead of [$cell getName] is not one of this trim's pads"
      }
      set feed [[$last findITerm A] getNet]
      $input disconnect
      odb::dbInst_destroy $last
      odb::dbNet_destroy $net
      $input connect $feed
    }
    if {$count > $old} {
      set net [$input getNet]
      $input disconnect
      lassign [$cell getLocation] x y
      for {set index $old} {$index < $count} {incr index} {
        set net [clock_cell $pad ${prefix}pad_[incr padded] $net $x $y]
      }
      $input connect $net
    }
    dict set own $cell $count
  }
  set after [tcl::mathop::+ 0 {*}[dict values $own]]
  puts "$prefix: [expr {$before - $after}] fewer pads after sharing ahead of [dict size $shared] points"
  return [expr {$before - $after}]
}

# A group's lost feed wires: its own, once its first pad is in, and those of the
# shared points above it that have pads
proc lost_wire {lost above group} {
  set wire [expr {[dict exists $lost $group] ? [dict get $lost $group] : 0.0}]
  if {[dict exists $above $group]} {
    foreach point [lsort -unique [dict get $above $group]] {
      if {[dict exists $lost $point]} {
        set wire [expr {$wire + [dict get $lost $point]}]
      }
    }
  }
  return $wire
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
  port_input_hold_delays $::port_input_hold_margin
}

# Delay buffers after the input buffer of each input port whose hold paths to this
# level's registers on the partition clock keep less than the margin at FF, driving
# all of the port's loads, as long as the port's worst setup path at SS keeps 100 ps
# after them. Paths into the partitions keep the ECO's margin on partition inputs.
# Reset and scan-enable ports are left out: their paths are timed by set_max_delay
# and case analysis.
proc port_input_hold_delays {margin} {
  global partition_clock
  set block [ord::get_db_block]
  set delay_cell BUFx2_ASAP7_75t_R
  set added 0
  set ports 0
  set refused {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set worst {}
    foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -corner fast -slack_max $margin \
                        -group_path_count 5000 -endpoint_path_count 1] {
      set port [get_full_name [get_property $path_end startpoint]]
      if {[string match *rst_n $port] || $port eq "scan_en"} continue
      if {[get_name [get_property $path_end endpoint_clock]] ne $partition_clock} continue
      set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
      set slack [get_property $path_end slack]
      if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
        dict set worst $port $slack
      }
    }
    if {![dict size $worst]} break
    set step [expr {$pass == 1 ? 12.0 : 8.0}]
    set changed 0
    dict for {port slack} $worst {
      if {$port in $refused} continue
      set count [expr {int(ceil(($margin - $slack) / $step))}]
      set setup [sta::worst_slack -max -corner slow]
      set paths [find_timing_paths -from [get_ports $port] -path_delay max -corner slow -group_path_count 1]
      if {[llength $paths]} {
        set setup [get_property [lindex $paths 0] slack]
      }
      if {$setup < 100.0 + 25.0 * $count} {
        puts [format "cts: input port %s keeps %.1f ps of hold at FF, its setup (%.1f ps) takes no delay" $port $slack $setup]
        lappend refused $port
        continue
      }
      set bterm [$block findBTerm $port]
      set net [$bterm getNet]
      set first ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set first [$iterm getInst]
          break
        }
      }
      if {$first eq "" || [llength [$net getITerms]] != 1 || ![string match BUF* [[$first getMaster] getName]]} {
        error "cts: input port $port has no single input buffer"
      }
      set net [[$first findITerm Y] getNet]
      lassign [$first getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name port_hold_[incr added]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $name]
        set output [odb::dbNet_create $block ${name}_net]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          $iterm disconnect
          $iterm connect $output
        }
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net $output
      }
      incr ports
      set changed 1
    }
    puts [format "cts: port hold pass %d, %d ports under %.1f ps of hold at FF, worst %.1f ps" \
      $pass [dict size $worst] $margin [tcl::mathfunc::min {*}[dict values $worst]]]
    if {!$changed} break
  }
  estimate_parasitics -placement
  puts "cts: $added delay buffers after input ports, in $ports additions"
}
