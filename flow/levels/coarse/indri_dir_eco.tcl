# indri_dir ECO settings of the coarse revision: the revision's top settings, with the
# ECO's skew trim padding with BUFx4 on a step of at least 25 ps, and taking no pad off.
source [file dirname [file normalize [info script]]]/indri_dir.tcl

# The trim's new pads have no parasitics until the ECO reroutes, so on the extracted
# database each reads only its cell delay. A BUFx2 pad, whose delay follows its load
# more than a BUFx4's does, then read 13.6 ps in the ECO's second round of P74,
# against 17.6 to 18.4 ps at the clock-tree stage and 19.7 ps on P72's routed wires;
# the trim padded 159 groups with 170 pads on that step, and a group came 12.9 ps
# past the latest, which stopped the run. With BUFx4 the ECO's trim read 25.2 ps a pad
# in P72, against 24.5 to 25.5 ps at its clock-tree stage. The ECO's trim and its
# sharing therefore pad with BUFx4 and start from a 30 ps step, as the base's trim
# does; the clock-tree stage keeps BUFx2.
foreach name {trim_clock_groups share_own_pads} {
  set body [info body $name]
  set changed [string map {
    {set pad BUFx2_ASAP7_75t_} {set pad BUFx4_ASAP7_75t_}
    {set step 20.0} {set step 30.0}
    {set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]}
    {set step [expr {max(25.0, [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]])}]}
  } $body]
  if {$changed eq $body || [string first BUFx4 $changed] < 0} {
    error "eco settings: no pad cell to change in $name"
  }
  set arguments {}
  foreach argument [info args $name] {
    if {[info default $name $argument default]} {
      lappend arguments [list $argument $default]
    } else {
      lappend arguments $argument
    }
  }
  proc $name $arguments $changed
}

# With BUFx4 the trim still did not settle on P74's extracted database (its second
# ECO run): the spread went 60.6, 37.3, 34.7 and 35.9 ps in rounds 1 to 4, on a pad
# delay read as 30.0, 22.5, 19.5 and 25.3 ps, and a group passed the latest by 15.4 ps.
# A group whose first pad goes on a long feed wire, as after the clock-tree stage's
# sharing most do, gets a sharp input edge in place of the wire's, and its driver
# speeds up, so the step read from the padded groups runs under a later pad's delay.
# The step is therefore taken as at least 25 ps, BUFx4's delay in P72. The ECO's trim
# also takes no pad off, whose accounting of lost feed wires was tried on P72's
# database alone. Trials on P74's database, outside make: with each group padded on its own,
# 322 pads and 24.6 ps of spread after three rounds; with the sharing, 94 pads and
# 28.3 ps after sharing, its latest group at 534.0 ps.
proc tail_pads {cell} {
  return {}
}

# The ECO's hold buffers at partition inputs read each input's setup slack while they
# walk the list of hold paths. In the third ECO run of P74 that read, on a pin whose
# timing the buffers of the same round had changed, renewed the search under the list,
# and the next path's property stopped openroad (an assertion in sta::TableBlock,
# SIGABRT). This level's copy lists the pins first and reads their setup slack after.
# eco_apply.tcl defines its own after reading these settings, so the copy replaces it
# as soon as that definition is made.
proc endpoint_hold_buffers_listed_first {margin {block_inputs 0}} {
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                        -group_path_count 200 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[$pin is_top_level_port]} continue
      lappend found [get_full_name $pin]
    }
    set pins {}
    foreach name $found {
      set pin [get_pins $name]
      if {$block_inputs} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
        set setup [get_property $pin slack_max]
        if {![string is double -strict $setup] || $setup < 40.0} continue
      }
      lappend pins $name
    }
    if {![llength $pins]} break
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found_xy x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold -net_name eco_hold_net
      incr added
    }
  }
  puts "eco: $added delay buffers at hold endpoints"
}
proc eco_settings_replace_hold_buffers {command code result op} {
  if {[lindex $command 1] eq "endpoint_hold_buffers" && [llength [info procs endpoint_hold_buffers_listed_first]]} {
    rename endpoint_hold_buffers {}
    rename endpoint_hold_buffers_listed_first endpoint_hold_buffers
    puts "eco: endpoint_hold_buffers replaced by the level's copy, which lists the pins first"
  }
}
trace add execution proc leave eco_settings_replace_hold_buffers
