# Floorplan: outline, macros, pins, taps, power grid and scan flops
source [file dirname [info script]]/common.tcl

# Technology, cells and netlist
read_lef $tech_lef
foreach lef [cell_lefs $flavors] {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_view $master slow lef]
}
read_timing_libraries
read_verilog $build/synth.v
link_design $top_module
read_constraints

# A drop keeps the base's floorplan. FROZEN_FLOORPLAN names the base's floorplan database,
# which gives the outline, the macro or partition places and every pin. The pin placer
# is not run, because it would order the pins of a new netlist differently.
set frozen ""
if {[info exists ::env(FROZEN_FLOORPLAN)] && $::env(FROZEN_FLOORPLAN) ne ""} {
  set frozen $::env(FROZEN_FLOORPLAN)
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $frozen
  set base_block [[$base_db getChip] getBlock]
  set base_micron [$base_block getDbUnitsPerMicron]
  foreach name {die_area core_area} box [list [$base_block getDieArea] [$base_block getCoreArea]] {
    set $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $base_micron}}]
  }
}

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros and pins: the level's settings, or the base's places by name, fixed
if {$frozen eq ""} {
  place_level_macros
  place_level_pins
} else {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {$base_micron != [$block getDbUnitsPerMicron]} {
    error "frozen floorplan: $frozen has $base_micron units per micron"
  }
  set macros 0
  foreach base_inst [$base_block getInsts] {
    if {![[$base_inst getMaster] isBlock]} continue
    set name [$base_inst getName]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [[$base_inst getMaster] getName]} {
      error "frozen floorplan: no [[$base_inst getMaster] getName] instance $name in the netlist"
    }
    $inst setOrient [$base_inst getOrient]
    $inst setLocation {*}[$base_inst getLocation]
    $inst setPlacementStatus FIRM
    incr macros
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$base_block findInst [$inst getName]] eq "NULL"} {
      error "frozen floorplan: macro [$inst getName] has no place in $frozen"
    }
  }

  set pins 0
  foreach base_bterm [$base_block getBTerms] {
    if {[$base_bterm getSigType] in {POWER GROUND}} continue
    set bterm [$block findBTerm [$base_bterm getName]]
    if {$bterm eq "NULL"} {
      error "frozen floorplan: pin [$base_bterm getName] is not a port of the netlist"
    }
    foreach base_pin [$base_bterm getBPins] {
      set pin [odb::dbBPin_create $bterm]
      foreach box [$base_pin getBoxes] {
        odb::dbBox_create $pin [$tech findLayer [[$box getTechLayer] getName]] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      $pin setPlacementStatus FIRM
      incr pins
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$base_block findBTerm [$bterm getName]] eq "NULL"} {
      error "frozen floorplan: port [$bterm getName] has no pin in $frozen"
    }
  }
  puts "frozen floorplan: outline, $macros macros and $pins pins from $frozen"
  odb::dbDatabase_destroy $base_db
}

# Rows are cut 2 um around each macro. A blockage over the same halo keeps global
# placement out of it too, since the placer does not follow the rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set block [ord::get_db_block]
set halo [expr {int($macro_halo * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# Power grid
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
if {![info exists m5_strap_pitch]} {
  set m5_strap_pitch 5.4
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_level_power
pdngen

# Scan flops
source $flow_dir/scan.tcl
replace_scan_flops

# Checks and checkpoint
connect_supplies
check_supplies 0
check_macros
report_area floorplan
write_checkpoint floorplan
