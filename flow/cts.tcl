# Clock tree, then setup and hold repair against the built tree
source [file dirname [info script]]/common.tcl

read_db $build/place.odb
read_timing_libraries
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above,
# where a wire has about 19.
set_wire_rc -clock -layer M5

# Each clock port drives one buffer beside its pin, and the tree is built from that
# buffer's net. Otherwise the root buffer sits at the sinks' centre, and the port's
# driver (a root gate at the top) charges the long wire to it.
set block [ord::get_db_block]
set tree_nets {}
set entries {}
foreach clock [all_clocks] {
  set bterm [$block findBTerm [get_name $clock]]
  if {$bterm eq "NULL"} continue
  set port_net [$bterm getNet]
  set sinks [$port_net getITerms]
  set entry [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] [$bterm getName]_entry]
  set tree [odb::dbNet_create $block [$bterm getName]_tree]
  $tree setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tree
  }
  [$entry findITerm A] connect $port_net
  [$entry findITerm Y] connect $tree
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inset 2000
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set y [$box yMin]
    $entry setOrient [$row getOrient]
    break
  }

  # Clock pins side by side would put their entries on one spot
  set width [[$entry getMaster] getWidth]
  foreach other $entries {
    lassign [$other getLocation] other_x other_y
    if {$other_y == $y && abs($other_x - $x) < $width} {
      set x [expr {$other_x + $width + 2 * $site}]
    }
  }
  $entry setLocation $x $y
  $entry setPlacementStatus FIRM
  lappend entries $entry
  lappend tree_nets [$tree getName]
}
connect_supplies

# The tree builder puts kit macros on a tree of their own, which clocks them well
# before the registers. Their clock pins come off the net here and go back on the
# register tree once it is built.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins held off the tree"

# Tree
if {[llength [info procs level_clock_setup]]} {
  level_clock_setup
}
if {![info exists clock_cluster]} {
  set clock_cluster {20 40}
}
lassign $clock_cluster cluster_size cluster_diameter
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets -dont_use_dummy_load

if {[llength [info procs level_clock_finish]]} {
  level_clock_finish
}

# Each macro clock pin gets a buffer of its own beside the leaf buffer nearest to it,
# driven from that buffer's input. Hung on the leaf net itself, the macro's pin load
# slowed the leaf's edges past the clock slew limit.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net [[$driver getInst] getLocation]
  }
}
foreach {iterm old_net} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach {net location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf clock net for [[$iterm getInst] getName]"
  }
  set leaf [[$best getFirstOutput] getInst]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create [ord::get_db_block] [$leaf getMaster] clkbuf_macro_[regsub -all {[^A-Za-z0-9_]} $name _]]
  set net [odb::dbNet_create [ord::get_db_block] [$buffer getName]_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on its own buffer beside %s, %.1f um away" $name [$leaf getName] \
    [expr {$best_distance / 1000.0}]]
}

# Port budgets now follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints

# Scan enable left free from here on, so that repair buffers its net and fixes hold on
# the shift paths. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.txt
report_clock_skew -digits 1 >> $reports/cts_latency.txt

# Repair against the tree, at SS and FF. Hold keeps 10 ps of margin, since hold inside
# a partition reads a few ps worse in flat timing than alone. The fanout bound makes
# repair build a tree for scan_en, which otherwise gets a chain of 40 slew buffers.
set_max_fanout 20 [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks, reports and checkpoint
connect_supplies
check_supplies
check_macros
check_constraints
report_area cts
write_checkpoint cts
report_timing_summary cts
if {[info procs report_level_paths] ne ""} {
  report_level_paths cts
}
