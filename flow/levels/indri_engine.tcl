# indri_engine settings

set top_module indri_engine
set flavors {L R}
set rf_master fakeregfile_128x64
set macro_masters [list $rf_master]
set macro_halo 2
set top_routing_layer M6
set top_supply_layer M6

# Outline 30.6 x 296.16 um, the plan's spine. At 51% the first floorplan (2,177 um2 of
# cells, 69 um2 of taps, 562 um2 of register files) asked for a 19.8 um spine, and that
# did not route: nearly every net runs lengthwise, so M3 and M5 carried the whole demand
# (global-route overflow 49,166, M3 at 95%). At 30.6 um the spine starts at about 32%.
# The spine spans both banks and the middle channel (2 x 142.08 + 12). The width keeps
# the east banks on the top's M5 tracks and the top's die on whole sites.
set die_area {0 0 30.6 296.16}
set core_area {0.54 0.54 30.06 295.38}
set setup_margin 0
set place_density 0.62

# Vertical room at the handler entry. With the lock fields in flops, about 1,000 nets
# cross the spine's middle beside the register files, and global route overflowed
# there on M3 and M5 (908, P29's first route). M5 straps every 10.8 um instead of
# 5.4 give M5 back about 5% of its tracks, and the global router keeps less of M3
# and M5 in reserve. The drop of the engine's grid stays far under its share.
set m5_strap_pitch 10.8
set route_layer_adjustments {M3 0.15 M5 0.05}

# Leaf clusters of at most 12 sinks within 25 um. With 20 within 40 um, leaves ran
# along the spine and 20 clock pins of the handler's command buffer read 73 ps of
# slew at TT against 60 (P32).
set clock_cluster {12 25}

# The command register's copy for each long edge
set kept_registers {*command_west_q *command_east_q}

# Six chains on dir_clk, on scan_in and scan_out 0 to 5
set scan_chain_ports {dir_clk {0 1 2 3 4 5}}
set scan_chain_end_avoid {}

# Height of the middle channel at the top, in this outline's coordinates
set handler_entry 142.08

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

# Pins of bank k's interface, whose buses are sliced by bank
proc bank_pins {bank} {
  set names {}
  foreach bus {rec_valid rec_credit cmd_valid cmd_credit pw_credit ll_credit tq_credit wake} {
    lappend names "$bus\[$bank\]"
  }
  for {set bit 0} {$bit < 124} {incr bit} {
    lappend names "rec_data\[[expr {$bank * 124 + $bit}]\]"
  }
  return $names
}

# Both trap-queue register files stand against the west edge, facing east (MY), stacked
# so that the upper one ends at the handler entry.
proc place_level_macros {} {
  global rf_master handler_entry
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $rf_master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != 2} {
    error "expected 2 $rf_master instances, found [llength $names]"
  }
  set height [expr {[[[$block findInst [lindex $names 0]] getMaster] getHeight] / 1000.0}]
  set west [expr {[$core xMin] / 1000.0}]
  set row 0.27
  set y [expr {floor(($handler_entry - 2 * $height) / $row) * $row}]
  foreach name $names {
    place_macro -macro_name $name -location [list $west $y] -orientation MY
    set y [expr {$y + $height}]
  }
}

# Banks 0 and 2 on the west edge and banks 1 and 3 on the east edge, each at the height
# of that bank's engine pins. Bank 2 sits below the register files, whose M4 blockage
# covers the west edge beside them. Handler port on the west edge at the handler entry,
# each side's copy of the command bus beside it. Acks and messages to the merge on the
# north edge, clock, reset, scan and busy on the south edge toward the clock root.
proc place_level_pins {} {
  global handler_entry
  set block [ord::get_db_block]
  set width [expr {[[$block getDieArea] xMax] / 1000.0}]
  set height [expr {[[$block getDieArea] yMax] / 1000.0}]
  set upper [expr {$height - 43}]

  set_io_pin_constraint -pin_names [bank_pins 0] -region left:$upper-[expr {$height - 2}]
  set_io_pin_constraint -pin_names [bank_pins 1] -region right:$upper-[expr {$height - 2}]
  set_io_pin_constraint -pin_names [bank_pins 2] -region left:2-45
  set_io_pin_constraint -pin_names [bank_pins 3] -region right:[expr {$handler_entry - 43}]-$handler_entry
  set_io_pin_constraint -pin_names [level_pins {hcmd_* evt_*}] -region left:[expr {$handler_entry + 1}]-[expr {$handler_entry + 31}]
  set_io_pin_constraint -pin_names [level_pins {cmd_data_west*}] -region left:[expr {$handler_entry + 32}]-[expr {$handler_entry + 62}]
  set_io_pin_constraint -pin_names [level_pins {cmd_data_east*}] -region right:[expr {$handler_entry + 1}]-[expr {$handler_entry + 31}]
  set_io_pin_constraint -pin_names [level_pins {ack_* msg_*}] -region top:1-[expr {$width - 1}]
  set_io_pin_constraint -pin_names [level_pins {dir_clk dir_rst_n scan_* busy}] -region bottom:1-[expr {$width - 1}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144
}

# The register files' supply pins are M4 bars, joined by the core grid's M5 straps above them.
proc add_level_power {} {
  global rf_master macro_halo
  define_pdn_grid -name rf -macro -cells $rf_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid rf -layers {M4 M5}
}
