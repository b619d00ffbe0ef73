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

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros and pins, from the level's settings
place_level_macros
place_level_pins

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
