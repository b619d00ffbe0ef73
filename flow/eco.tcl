# Flavor ECO on the routed database. Cells on failing setup paths and drivers of slew
# misses move to SLVT, and cells on failing hold paths to RVT. A flavor keeps every
# footprint, pin and wire, so nothing is rerouted.
source [file dirname [info script]]/common.tcl

read_db $build/route.odb
foreach lef [cell_lefs SL] {
  read_lef -library $lef
}
set flavors [concat $flavors SL]
read_timing_libraries
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl

# Parasitics from the routed wires, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_timing_summary eco_before

# Swap rounds. A round takes the worst path to each endpoint under the margin and
# swaps its combinational cells. Registers and clock-tree cells keep their flavor,
# so that the tree's balance and the hold repair stay as routed. The margin covers
# the difference between this extraction and sign-off's.
set margin 10
set swaps {}
for {set round 1} {$round <= 6} {incr round} {
  if {[sta::worst_slack -max -corner slow] >= $margin} break

  # Cells first: a swap invalidates the paths that the search returned
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin -corner slow] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port]} {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
      }
    }
  }

  set count 0
  foreach cell [dict values $cells] {
    if {[catch {sta::sta_to_db_inst $cell} inst] || $inst in {"" NULL}} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} continue
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell || [[ord::get_db] findMaster ${stem}SL] eq "NULL"} continue
    replace_cell $cell ${stem}SL
    lappend swaps [$inst getName] ${stem}SL
    incr count
  }
  puts "eco: round $round swapped $count cells, worst setup [format %.1f [sta::worst_slack -max -corner slow]] ps"
  if {!$count} break
}

# Slew round. Extraction after detailed routing reads some nets above the slew limit
# that repair met on global-route estimates. Each such net's driver moves to SLVT,
# whose stronger drive in the same footprint sharpens the edge; a register counts
# here too, since the slew at its output is the miss. Clock-tree cells keep their
# flavor.
set slew_swaps 0
report_check_types -max_slew -violators -corner slow > $reports/eco_slew_before.txt
set stream [open $reports/eco_slew_before.txt]
set report [read $stream]
close $stream
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[$driver is_top_level_port]} continue
    set cell [get_cells -quiet -of_objects $driver]
    if {[llength $cell] != 1 || [catch {sta::sta_to_db_inst $cell} inst] || $inst in {"" NULL}} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} continue
    if {[regexp {^(ICG|DHL|DLL|TIE)} $master]} continue
    set iterm [$inst findITerm [get_property $driver lib_pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    if {[[ord::get_db] findMaster ${stem}SL] eq "NULL"} continue
    replace_cell $cell ${stem}SL
    lappend swaps [$inst getName] ${stem}SL
    incr slew_swaps
  }
}
puts "eco: $slew_swaps drivers of slew misses moved to SLVT"

# Hold round at FF. A cell on a failing hold path moves from LVT to the slower RVT
# of the same footprint where its setup slack at SS keeps 40 ps, first the cell
# nearest the endpoint. Sign-off found such misses of a few ps inside the bank,
# between scan neighbours, after the route stage's repair on global-route estimates.
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 2 -corner fast] {
    set names {}
    foreach pin [lreverse [[$path_end path] pins]] {
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend names $pin
      }
    }
    lappend candidates $names
  }

  set count 0
  foreach names $candidates {
    foreach pin $names {
      set cell [get_cells -of_objects $pin]
      if {[catch {sta::sta_to_db_inst $cell} inst] || $inst in {"" NULL}} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} continue
      if {[regexp {^(ICG|DHL|DLL|TIE)} $master] || [[ord::get_db] findMaster ${stem}R] eq "NULL"} continue
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < 40.0} continue
      replace_cell $cell ${stem}R
      lappend swaps [$inst getName] ${stem}R
      incr count
      break
    }
  }
  incr hold_swaps $count
  puts "eco: hold round $round moved $count cells to RVT, worst hold [format %.1f [sta::worst_slack -min -corner fast]] ps"
  if {!$count} break
}
puts "eco: [expr {[llength $swaps] / 2}] cells moved to SLVT"
report_timing_summary eco

# Extraction has dropped the router's patch wires from this session's database, so
# the swaps go onto a fresh copy of the routed one.
set stream [open $build/eco_swaps.txt w]
foreach {name master} $swaps {
  puts $stream [list $name $master]
}
close $stream
# Rounds of repair until one changes nothing, at most three
file delete $build/eco_settled
foreach round {1 2 3} {
  set ::env(ECO_ROUND) $round
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $flow_dir/eco_apply.tcl >@ stdout 2>@ stderr
  if {[file exists $build/eco_settled]} break
}
