# indri_dir settings

set top_module indri_dir
set flavors {L R}
set macro_masters {indri_bank indri_engine}
set macro_halo 2
set top_routing_layer M7
set top_supply_layer M7

# Outline 318.6 x 320.16 um: two banks of 132 um, the engine's 30.6 um and two 12 um
# channels across, three 12 um channels and two banks of 142.08 um upward. 318.6 um is
# exactly 5,900 sites. The partitions meet the west and east die edges, so the core
# spans the die's width. It is inset by two rows at the south and north, so that the
# outer rails lie inside the die and keep their vias.
set die_area {0 0 318.6 320.16}
set core_area {0 0.54 318.6 319.62}
set setup_margin 0
set place_density 0.5
set route_repair_estimate placement
set route_over_blocks 1
set clock_bottom_layer M5
set partition_clock dir_clk

# Chains 30 to 32 on dir_clk and 33 on fab_clk. No chain ends on a synchronizer's first stage.
set scan_chain_ports {dir_clk {30 31 32} fab_clk {33}}
set scan_chain_end_avoid {*meta*}

# Partition places (lower left, um) and orientations. Upper and lower banks leave the
# 12 um middle channel between them, and the engine spine stands between the
# 12 um vertical channels. Every origin keeps the partitions' M4 and M5 pins on the
# top's tracks (the mirrored banks through their 132 um width).
set partition_places {
  u_bank0  {0 166.08}     R0
  u_bank1  {186.6 166.08} MY
  u_bank2  {0 12}         R0
  u_bank3  {186.6 12}     MY
  u_engine {144 12}       R0
}

# Block pins of this level, by name pattern
proc level_pins {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_level_macros {} {
  global partition_places
  set block [ord::get_db_block]
  foreach {name location orientation} $partition_places {
    if {[$block findInst $name] eq "NULL"} {
      error "no partition instance $name"
    }
    place_macro -macro_name $name -location $location -orientation $orientation
  }
}

# Links on the north edge toward the router, the handler port on the west edge in the
# middle channel, AHB-Lite, scan, clocks and resets on the south edge.
proc place_level_pins {} {
  set block [ord::get_db_block]
  set width [expr {[[$block getDieArea] xMax] / 1000.0}]
  set_io_pin_constraint -pin_names [level_pins {req_* msg_* ack_*}] -region top:2-[expr {$width - 2}]
  set_io_pin_constraint -pin_names [level_pins {hdl_*}] -region left:154.58-165.58
  set_io_pin_constraint -pin_names [level_pins {ahb_* scan_* dir_clk fab_clk dir_rst_n fab_rst_n}] -region bottom:2-[expr {$width - 2}]

  # The handler pins keep clear of the two M6 strap pairs that cross the middle
  # channel (VSS at 1.053 um and VDD at 1.437 um above each 5.4 um step), which
  # they shorted to when they were placed over them.
  set exclude {}
  foreach y {157.653 163.053} {
    lappend exclude -exclude left:[expr {$y - 0.6}]-[expr {$y + 1.0}]
  }
  place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.096 {*}$exclude
}

# M7 straps over the whole die are the top's supply pins. They meet the partitions'
# M6 supply pins through a macro grid. The cut pitch keeps the V6 cuts 45 nm apart,
# which pdngen's default array would break.
proc add_level_power {} {
  global macro_masters macro_halo
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  # The grid's halo is 1.85 um on the partitions' north side. At 2 um the core's M5
  # straps stopped inside the first VDD rail above the upper partitions, and pdngen
  # dropped every M2-M5 via on that rail (PDN-0195), which read 12% of drop.
  define_pdn_grid -name partitions -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo 1.85]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Root gates come off the root net while the tree builder makes the register tree,
# which otherwise put the five partition pins on a tree of their own with 264 um
# leaf wires and clocked bank 0 240 ps after bank 3. Each gate is moved beside its
# partition's clock pin and then gets a buffer chain of its own from the clock entry.
proc level_clock_setup {} {
  global root_gates
  set block [ord::get_db_block]
  set root_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] != 1} continue
    set pin [lindex $pins 0]
    set clock [$inst findITerm CLK]
    lappend root_gates $inst $pin [$clock getNet]
    $clock disconnect

    # Beside the pin, outside the partition's halo
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    set offset 3000
    set distances [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $offset}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $offset}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $offset}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $offset}]]]
    set place [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  puts "cts: [expr {[llength $root_gates] / 3}] root gates held off the tree"
}

# A new clock cell of the given master, placed at a point and driven from a net
proc clock_cell {master name net x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $output
}

# Buffers every 100 um from the clock entry to each root gate, first along the south
# channel and then up the gate's channel
proc level_clock_finish {} {
  global root_gates clock_root_buffer
  set step 100000
  foreach {gate pin root} $root_gates {
    lassign [[[$root getFirstOutput] getInst] getLocation] x0 y0
    lassign [$gate getLocation] x1 y1
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set net $root
    set name [string map {. _} [$gate getName]]
    for {set index 0} {$index * $step < $length - $step / 2} {incr index} {
      set distance [expr {($index + 0.5) * $step}]
      if {$distance <= $across} {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * int($distance)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * int($distance - $across)}]
      }
      set net [clock_cell $clock_root_buffer clkchain_${name}_$index $net $x $y]
    }
    [$gate findITerm CLK] connect $net
    puts [format "cts: %s on a chain of %d buffers over %.1f um" [$gate getName] $index [expr {$length / 1000.0}]]
  }
  balance_clock_sinks clk
}

# Partition clock latency from its slow view, midway between its fastest and slowest
# register
proc partition_latency {master} {
  set stream [open [macro_view $master slow liberty]]
  set text [read $stream]
  close $stream
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "cts: no $type in the view of $master"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Leaves of their own for registers on inner tree nets, then the skew trim on
# placement estimates
proc balance_clock_sinks {prefix} {
  global flavors
  set ::clock_tree_built 1
  read_constraints

  # Registers on a net that also feeds other clock cells get a leaf buffer each,
  # beside the register and driven from the clock buffer nearest to it, so that a
  # delay ahead of any group's driver delays that group alone. These are root-gate
  # enable registers, which stand beside their gates, far from the inner buffer that
  # the tree builder gave them: on a leaf of their own driven from there, one read
  # 177 ps of clock slew, and another 230 ps of wire at global route.
  # Each new leaf hangs on the net that feeds the nearest buffer, never on that
  # buffer's output. Below a leaf buffer it followed that leaf's trim pads, so
  # each round of the trim delayed it again (P46: 725.8 to 1004.2 ps).
  set block [ord::get_db_block]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL" || [$feed getFirstOutput] eq "NULL"} continue
    if {![string match BUF* [[[[$feed getFirstOutput] getInst] getMaster] getName]]} continue
    lappend drivers $feed {*}[$driver getLocation]
  }
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    if {![llength $registers] || !$others} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      set distance 1e12
      foreach {source source_x source_y} $drivers {
        set here [expr {abs($source_x - $x) + abs($source_y - $y)}]
        if {$here < $distance} {
          set nearest $source
          set distance $here
        }
      }
      set leaf [clock_cell BUFx4_ASAP7_75t_[lindex $flavors 0] ${prefix}leaf_[incr split] $nearest $x $y]
      puts [format "cts: %s on a leaf of its own from %s, %.1f um away" [[$iterm getInst] getName] \
        [$nearest getName] [expr {$distance / 1000.0}]]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  puts "cts: $split registers moved off inner tree nets"
  trim_clock_groups $prefix placement
}

# The partitions' root gates, each with the partition's clock pin that it drives
proc partition_root_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pins {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 1} {
      lappend gates $inst [lindex $pins 0]
    }
  }
  return $gates
}

# Skew trim at SS, clock by clock, on placement estimates at the tree or on the
# extracted parasitics already read in the ECO. Each group of sinks on one clock net
# (a leaf's registers, or a partition behind its root gate, counted at its registers'
# middle latency from its view) gets delay buffers ahead of its driver toward the
# latest group's mean arrival, never passing it by more than a quarter of a buffer's
# delay. That delay is measured each round. New nets in the ECO have no parasitics,
# which leaves a pad's short output wire out.
proc trim_clock_groups {prefix parasitics} {
  global flavors partition_clock
  set pad BUFx4_ASAP7_75t_[lindex $flavors 0]
  set padded 0
  set gates [partition_root_gates]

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
        dict set means $driver [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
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
      fine_trim_gates $prefix $parasitics $latest
    }
  }
  puts "$prefix: $padded delay buffers in the trees"
}

# Fine trim of the partitions' root gates. A pad or chain buffer ahead of a gate
# moves from the tree's flavor to RVT, which adds a third of a pad's delay, one at a
# time and nearest the gate first, while the partition stays earlier than the latest group by more than
# the tolerance. A swap that passes the latest group by more than the tolerance is
# taken back. A swap drops the placement estimates of the nets on the cell, the
# shared root net among them, so they are estimated again after each. The
# partitions hold most of the registers, so their spread sets the
# skew through the hierarchy; whole pads leave them up to one pad's delay apart
# (P38: the gates' groups from 511.9 to 541.3 ps, flat skew 99.6 ps).
proc fine_trim_gates {prefix parasitics latest} {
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
    set mean [expr {[clock_arrival [get_pins $name]] + $latency}]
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
      set now [expr {[clock_arrival [get_pins $name]] + $latency}]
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

# The ECO's trim on extracted parasitics, ahead of its hold repair. The ECO's hold
# round can move clock buffers to RVT (31 in P43, on hold paths through the tree,
# which put 125 ps on the top's leaves), and the fine trim's RVT pads were set on
# estimates, so every clock buffer goes back to the tree's flavor first.
proc level_clock_trim {} {
  global flavors
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)R$} $master -> stem]} continue
    replace_cell [get_cells [$inst getName]] ${stem}[lindex $flavors 0]
    incr restored
  }
  puts "eco_clk: $restored clock buffers back to the tree's flavor"
  trim_clock_groups eco_clk extracted
}
