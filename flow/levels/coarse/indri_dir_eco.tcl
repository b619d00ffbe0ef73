# indri_dir ECO settings of the coarse revision: the revision's top settings, with the
# ECO's skew trim padding with BUFx4 on a step of at least 25 ps, and taking no pad off.
source [file dirname [file normalize [info script]]]/indri_dir.tcl
# The base's ECO settings: repeaters round the engine, clock-sink moves measured round
# the partitions and the input ports' setup margin
source [file dirname [file dirname [file normalize [info script]]]]/indri_dir_eco.tcl

# The trim's new pads have no parasitics until the ECO reroutes, so on the extracted
# database each reads only its cell delay. A BUFx2 pad, whose delay follows its load
# more than a BUFx4's does, then read 13.6 ps in the ECO's second round of P74,
# against 17.6 to 18.4 ps at the clock-tree stage and 19.7 ps on P72's routed wires;
# the trim padded 159 groups with 170 pads on that step, and a group came 12.9 ps
# past the latest, which stopped the run. With BUFx4 the ECO's trim read 25.2 ps a pad
# in P72, against 24.5 to 25.5 ps at its clock-tree stage. The ECO's trim and its
# sharing therefore pad with BUFx4 and start from a 30 ps step, as the base's trim
# does; the clock-tree stage keeps BUFx2.
foreach name {trim_clock_groups share_own_pads} {
  set body [info body $name]
  set changed [string map {
    {set pad BUFx2_ASAP7_75t_} {set pad BUFx4_ASAP7_75t_}
    {set step 20.0} {set step 30.0}
    {set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]}
    {set step [expr {max(25.0, [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]])}]}
  } $body]
  if {$changed eq $body || [string first BUFx4 $changed] < 0} {
    error "eco settings: no pad cell to change in $name"
  }
  set arguments {}
  foreach argument [info args $name] {
    if {[info default $name $argument default]} {
      lappend arguments [list $argument $default]
    } else {
      lappend arguments $argument
    }
  }
  proc $name $arguments $changed
}

# With BUFx4 the trim still did not settle on P74's extracted database (its second
# ECO run): the spread went 60.6, 37.3, 34.7 and 35.9 ps in rounds 1 to 4, on a pad
# delay read as 30.0, 22.5, 19.5 and 25.3 ps, and a group passed the latest by 15.4 ps.
# A group whose first pad goes on a long feed wire, as after the clock-tree stage's
# sharing most do, gets a sharp input edge in place of the wire's, and its driver
# speeds up, so the step read from the padded groups runs under a later pad's delay.
# The step is therefore taken as at least 25 ps, BUFx4's delay in P72. The ECO's trim
# also takes no pad off, whose accounting of lost feed wires was tried on P72's
# database alone. Trials on P74's database, outside make: with each group padded on its own,
# 322 pads and 24.6 ps of spread after three rounds; with the sharing, 94 pads and
# 28.3 ps after sharing, its latest group at 534.0 ps.
proc tail_pads {cell} {
  return {}
}

# The ECO's hold buffers at partition inputs read each input's setup slack while they
# walk the list of hold paths. In the third ECO run of P74 that read, on a pin whose
# timing the buffers of the same round had changed, renewed the search under the list,
# and the next path's property stopped openroad (an assertion in sta::TableBlock,
# SIGABRT). This level's copy lists the pins first and reads their setup slack after.
# eco_apply.tcl defines its own after reading these settings, so the copy replaces it
# as soon as that definition is made.
proc endpoint_hold_buffers_listed_first {margin {block_inputs 0}} {
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                        -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[$pin is_top_level_port]} continue
      lappend found [get_full_name $pin]
    }
    set pins {}
    foreach name $found {
      set pin [get_pins $name]
      if {$block_inputs} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < 40.0} continue
      }
      lappend pins $name
    }
    if {![llength $pins]} break
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found_xy x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold -net_name eco_hold_net
      incr added
    }
  }
  puts "eco: $added delay buffers at hold endpoints"
  # The partition inputs' pass is a round's last repair, so the touch-up of early
  # groups comes after it (below).
  if {$block_inputs} {
    early_group_touch_up
  }
}
proc eco_settings_replace_hold_buffers {command code result op} {
  if {[lindex $command 1] eq "endpoint_hold_buffers" && [llength [info procs endpoint_hold_buffers_listed_first]]} {
    rename endpoint_hold_buffers {}
    rename endpoint_hold_buffers_listed_first endpoint_hold_buffers
    puts "eco: endpoint_hold_buffers replaced by the level's copy, which lists the pins first"
  }
}
trace add execution proc leave eco_settings_replace_hold_buffers

# Touch-up of early groups, in the ECO's round 2, on the extraction of round 1's
# routed wires. The ECO's trim balances the groups' mean late arrivals to within about
# a pad (28.3 ps of spread after sharing in P74), and the clock-trim stage after the
# ECO can only swap flavors, about 10 ps a cell on the cells that feed one group
# alone. In P74 the leaves clkbuf_leaf_6, 7, 21 and 22 of the east half then stayed 21
# to 25 ps under the partitions' earliest register after that stage (from 407.1 to
# 409.8 ps before it, against 441.8 ps, early at SS), and flat skew read 119.3 ps
# against 100. Here round 2 measures, as the clock-trim stage does, each top group's
# earliest register against the earliest partition register (a partition's clock pin
# plus its view's early internal latency at SS), and a group more than 10 ps under it
# gets pads ahead of its driver: BUFx4 (about 25 ps on routed wires in P72) while more
# than 21.5 ps are missing, then one BUFx2 (17.6 to 19.7 ps) for what is over 10 ps.
# The rest is left to the clock-trim stage. The pads go in after the round's repairs,
# so that no repair reads them without wires, and the round's reroute wires them.
# Round 3 then repairs on their routed wires what they moved: a later register clock
# takes hold from the paths that it captures (on P74's ECO database, 109 of the 420
# data and scan inputs of the 13 groups under the floor kept under 30 ps of hold at
# FF). Round 3 is the ECO's last, so it adds no pads; the clock-trim stage swaps
# flavors for what is left. Arrivals are early ones at SS, as the clock-trim stage
# reads them.
proc partition_early_latency_ss {master} {
  set stream [open [macro_view $master slow liberty]]
  set text [read $stream]
  close $stream
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "eco: no min_clock_tree_path in the view of $master"
  }
  return $value
}

# Early arrivals at SS of the clock pins that capture a timed path: each setup check at
# the slow corner reads its capture clock at its early arrival there. (Both corners
# are loaded in an ECO round, so a pin's own arrival property would give the fast
# corner's early arrival, and its late one is 5% derated upward: on P74's ECO database
# the leaf clkbuf_leaf_6 read 464.0 ps late against 407.1 ps early.)
proc early_clock_arrivals_ss {} {
  set arrivals {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    set path [$path_end target_clk_path]
    if {$path eq "NULL" || $path eq ""} continue
    set name [get_full_name [$path pin]]
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $arrivals $name] || $arrival < [dict get $arrivals $name]} {
      dict set arrivals $name $arrival
    }
  }
  return $arrivals
}

proc early_group_deficits {margin} {
  global partition_clock
  set arrivals [early_clock_arrivals_ss]
  set floor {}
  foreach {gate pin} [partition_root_gates] {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    if {![dict exists $arrivals $name]} {
      error "eco: no early arrival at the partition clock pin $name"
    }
    set start [expr {[dict get $arrivals $name] + [partition_early_latency_ss [[[$pin getInst] getMaster] getName]]}]
    if {$floor eq "" || $start < $floor} {
      set floor $start
    }
  }
  if {$floor eq ""} {
    error "eco: no partition clock pin found for the touch-up"
  }
  set groups {}
  set untimed 0
  foreach clock_pin [all_registers -clock $partition_clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $clock_pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: no driver on the clock net of [get_full_name $clock_pin]"
    }
    set pin_name [get_full_name $clock_pin]
    if {![dict exists $arrivals $pin_name]} {
      incr untimed
      continue
    }
    set name [[$driver getInst] getName]
    set arrival [dict get $arrivals $pin_name]
    if {![dict exists $groups $name] || $arrival < [dict get $groups $name]} {
      dict set groups $name $arrival
    }
  }
  set deficits {}
  dict for {name arrival} $groups {
    if {$floor - $arrival > $margin} {
      dict set deficits $name [expr {$floor - $arrival}]
    }
  }
  return [list $floor [dict size $groups] $deficits $untimed]
}

# Pads for a deficit, in ps: BUFx4 while more than 21.5 ps are missing, then one BUFx2
# while more than 10 ps are
proc early_group_pads {deficit} {
  global flavors
  set pads {}
  while {$deficit > 10.0} {
    if {$deficit > 21.5} {
      lappend pads BUFx4_ASAP7_75t_[lindex $flavors 0]
      set deficit [expr {$deficit - 25.0}]
    } else {
      lappend pads BUFx2_ASAP7_75t_[lindex $flavors 0]
      set deficit [expr {$deficit - 18.0}]
    }
  }
  return $pads
}

proc early_group_touch_up {} {
  set round $::env(ECO_ROUND)
  if {$round != 2} return
  lassign [early_group_deficits 10.0] floor count deficits untimed
  set block [ord::get_db_block]
  set padded 0
  dict for {name deficit} $deficits {
    set cell [$block findInst $name]
    set pads [early_group_pads $deficit]
    set input [$cell findITerm [clock_input_name $cell]]
    set net [$input getNet]
    $input disconnect
    lassign [$cell getLocation] x y
    foreach master $pads {
      set net [clock_cell $master eco_clk_r${round}_pad_[incr padded] $net $x $y]
    }
    $input connect $net
    puts [format "eco_clk: round %d, %s %.1f ps under the partitions' earliest register, %s" $round $name $deficit \
      [join [lmap master $pads {lindex [split $master _] 0}] " and "]]
  }
  puts [format "eco_clk: round %d touch-up, %d of %d groups padded with %d pads, partitions' earliest register at %.1f ps; %d register clock pins capture no timed path and are not counted" \
    $round [dict size $deficits] $count $padded $floor $untimed]
}
