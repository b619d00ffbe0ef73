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
  place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 0.096
}

# M7 straps over the whole die are the top's supply pins. They meet the partitions'
# M6 supply pins through a macro grid. The cut pitch keeps the V6 cuts 45 nm apart,
# which pdngen's default array would break.
proc add_level_power {} {
  global macro_masters macro_halo
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name partitions -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# The tree builder balances a hardened partition's clock pin by the insertion delay in
# its view, but not through the root gate that drives it. Each partition pin therefore
# stands on the root net in the gate's place while the tree is built, and the gate takes
# the leaf net that the pin got. Each gate is moved beside its partition's clock pin.
proc level_clock_setup {} {
  global root_gates
  set block [ord::get_db_block]
  set root_gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set gated [[$inst findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] != 1} continue
    set pin [lindex $pins 0]
    set root [$clock getNet]
    $clock disconnect
    $pin disconnect
    $pin connect $root
    lappend root_gates $inst $pin $gated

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
  puts "cts: [expr {[llength $root_gates] / 3}] partition clock pins on the root net"
}

proc level_clock_finish {} {
  global root_gates
  foreach {inst pin gated} $root_gates {
    set leaf [$pin getNet]
    $pin disconnect
    [$inst findITerm CLK] connect $leaf
    $pin connect $gated
  }
}
