# The ECO's swaps on the routed database
source [file dirname [info script]]/common.tcl

read_db $build/route.odb
foreach lef [cell_lefs SL] {
  read_lef -library $lef
}

set block [ord::get_db_block]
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

# Skew trim where the level has one, then electrical and hold repair with new cells,
# on the extracted parasitics of the ECO's first session, which the swaps leave in
# place. The swaps alone leave a slew miss on a long net, or a hold miss of a fraction
# of a ps on a port's path beside a late leaf, in some runs. Only new and resized
# cells move, and the block is rerouted only if something changed.
set flavors [concat $flavors SL]
read_timing_libraries
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_timing_summary eco_repair_before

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
global_route -start_incremental
set old {}
set locked {}
foreach inst [$block getInsts] {
  dict set old [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength [info procs level_clock_trim]]} {
  level_clock_trim
}
repair_design -slew_margin 5 -cap_margin 5

# The trim and the hold buffers cost the top 50 ps of setup in a trial run, on a
# scan input that runs 250 um from the south edge to bank 1 behind one buffer. Setup
# is repaired again, by sizing, flavor and repeaters but without removing buffers,
# which would take back hold and slew repairs. Hold repair follows and keeps setup
# as it finds it.
if {[sta::worst_slack -max -corner slow] < 5.0} {
  repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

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
puts "eco: $added new cells, $resized resized"
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

# Every signal wire goes and the router starts again from the guides. Rerouting only
# the new cells' nets stopped on DRT-1231, a pin with no access point on a net that
# the ECO had not touched.
if {$added || $resized} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
report_timing_summary eco_repair_after

check_placement -verbose
connect_supplies
write_checkpoint eco
