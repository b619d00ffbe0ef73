# Global route, repair on routed estimates, antennas and detailed route
source [file dirname [info script]]/common.tcl

read_db $build/cts.odb
read_timing_libraries
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Layers. M1 carries only the cells' pins and rails. A level may keep its clock nets
# on the upper layers, whose wires have a third of M2's resistance.
if {![info exists clock_bottom_layer]} {
  set clock_bottom_layer M2
}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# The global router blocks the top layer over a block that obstructs the layer below,
# so at the top no net crossed a partition on M7. A level that routes over its
# partitions opens the next layer to the global router with no capacity, and the
# detailed router gets the level's own layers back.
if {[info exists route_over_blocks] && $route_over_blocks} {
  set ceiling [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
  set above [[[ord::get_db_tech] findRoutingLayer [expr {$ceiling + 1}]] getName]
  set_routing_layers -signal M2-$above -clock $clock_bottom_layer-$above
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
  set_global_routing_layer_adjustment $above 1.0
}

# M5 runs over the register files and SRAMs, where M3 cannot, so it gets more of its
# tracks. The engine's spine overflowed on M3 beside its register files without this.
set_global_routing_layer_adjustment M5 0.10

# Global route. Overflow stops the stage here, with the congestion report written,
# so that no detailed route starts on an overflowed design.
set failed [catch {
  global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
} message]
if {$failed} {
  write_db $build/route_failed.odb
  error "global route: $message"
}
estimate_parasitics -global_routing
report_timing_summary groute

# Repair on the routed estimates, then route again. Slew and load keep a margin,
# since extraction after detailed routing reads higher: with 10% the bank's extracted
# slew still reached 437 ps against 320 on 20 pins (P18), so the margin is 30%. The
# second route is a whole one: the incremental one overflowed an edge counter at the
# top (GRT-0228, usage 65535).
repair_design -slew_margin 30 -cap_margin 20

# A level may time its setup and hold repair here on placement estimates instead.
# Each buffer that repair inserts on global-route parasitics reroutes its nets, and
# at the top the hold repair had not finished after 30 minutes.
if {[info exists route_repair_estimate] && $route_repair_estimate eq "placement"} {
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# Setup repair removes buffers, among them the ones that fixed slew above: the
# engine's scan enable reached 400 ps at 2,700 SE pins after it. Those are put back.
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary groute_repair
check_placement -verbose

# Antennas, by the technology LEF's rules
repair_antennas -iterations 5
check_antennas -report_file $reports/route_antenna.txt

# Detailed route
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $stream]]]
  close $stream
}
set stream [open $reports/route_drc_count.txt w]
puts $stream "route_drc_markers $markers"
close $stream
puts "route: $markers markers after detailed route"

# Database and DEF before any extraction, which drops the router's patches
# A database with markers is kept, so that the later stages and sign-off's routing
# check run on it and report them; the count stands in reports/route_drc_count.txt.
connect_supplies
write_checkpoint route
write_def $build/route.def
if {$markers} {
  puts "WARNING: detailed route left $markers markers, see $reports/route_drc.rpt"
}
