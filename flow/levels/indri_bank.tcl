# indri_bank settings

set top_module indri_bank
set flavors {L R}
set sram_master fakeram_256x128
set macro_masters [list $sram_master]
set macro_halo 2
set top_routing_layer M6
set top_supply_layer M6

# Outline 132 x 142.08 um, for 51% at the floorplan. The first floorplan held 3,714 um2
# of cells, 67 um2 of taps and 5,618 um2 of SRAM, 9,405 um2 in all (taps grow to about
# 74 um2 with the extra rows). At 51% that needs 18,440 um2 of core, which over the
# 130.9 um core width is 522 rows (140.94 um). The height is a multiple of the 0.048 um
# M4 and M5 pitch, so the instances' pins stay on the top's tracks. The drop's 8% more
# logic brings the bank to 52.5%.
set die_area {0 0 132 142.08}
set core_area {0.54 0.54 131.46 141.48}
set place_density 0.62

# The update loop keeps 80 ps for the final drop's mode select. Repair holds the whole
# bank to that margin, which cost 0.1% of area at the first placement.
set setup_margin 80

# Six chains on dir_clk, on scan_in and scan_out 0 to 5
set scan_chain_ports {dir_clk {0 1 2 3 4 5}}
set scan_chain_end_avoid {}

# Pins leave the logic band above the SRAMs, which stand 84 um tall.
set pin_band_bottom 87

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

# Four SRAMs in a row along the south edge, SRAM k holding ways 2k and 2k+1. Pairs face
# each other across 30 um pin channels (S0 MY, S1 R0, S2 MY, S3 R0), and the backs of S1
# and S2 meet in the middle, where the row halos leave no rows.
proc place_level_macros {} {
  global sram_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set sram_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend sram_names [$inst getName]
    }
  }
  set sram_names [lsort -dictionary $sram_names]
  if {[llength $sram_names] != 4} {
    error "expected 4 $sram_master instances, found [llength $sram_names]"
  }

  set width [expr {[[[$block findInst [lindex $sram_names 0]] getMaster] getWidth] / 1000.0}]
  set channel 30.0
  set site 0.054
  set west [expr {[$core xMin] / 1000.0}]
  set east [expr {[$core xMax] / 1000.0}]
  set south [expr {[$core yMin] / 1000.0}]
  set pair [expr {2 * $width + $channel}]
  set x_positions [list $west [expr {$west + $width + $channel}] [expr {$east - $pair}] [expr {$east - $width}]]
  foreach name $sram_names x $x_positions orientation {MY R0 MY R0} {
    set x [expr {round($x / $site) * $site}]
    place_macro -macro_name $name -location [list $x $south] -orientation $orientation
  }
}

# Request and message pins on the north edge at the engine (east) end. The engine
# interface, clock, reset, scan, wake and busy on the east edge, above the SRAMs.
# A mirrored instance (MY) at the top gets these sides mirrored.
proc place_level_pins {} {
  global pin_band_bottom
  set block [ord::get_db_block]
  set width [expr {[[$block getDieArea] xMax] / 1000.0}]
  set height [expr {[[$block getDieArea] yMax] / 1000.0}]

  set north [level_pins {req_* msg_*}]
  set east [level_pins {dir_clk dir_rst_n scan_* rec_* cmd_* pw_credit ll_credit tq_credit err_* busy wake}]
  set_io_pin_constraint -pin_names $north -region top:[expr {$width / 2}]-[expr {$width - 2}]
  set_io_pin_constraint -pin_names $east -region right:$pin_band_bottom-[expr {$height - 2}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144
}

# The SRAMs' supply pins are M4 bars, joined by the core grid's M5 straps above them.
proc add_level_power {} {
  global sram_master macro_halo
  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# The update loop: U registers back to U, and R into U
proc report_level_paths {stage} {
  global reports
  set update [get_cells -filter "ref_name =~ SDF*" u_update.*]
  set read [get_cells -filter "ref_name =~ SDF*" u_lookup.r_*]
  report_checks -corner slow -from $update -to $update -format full -fields {fanout} -digits 1 \
    > $reports/${stage}_update_loop.txt
  report_checks -corner slow -from $read -to $update -format full -fields {fanout} -digits 1 \
    >> $reports/${stage}_update_loop.txt
}
