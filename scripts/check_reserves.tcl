# Setup slack kept for the final drop, from a level's final database and parasitics at SS.
# Run in openroad with LEVEL, BUILD_DIR, SDC_FILE and THREADS set as for a flow stage, and REVISION=coarse for the drop.
foreach {name value} {FLOW_HOME /opt/orfs/flow LIB_DIR build/lib} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source [file dirname [file dirname [file normalize [info script]]]]/flow/common.tcl

# Reserves of the specification (Bank update loop, Dispatch path), in ps. The region
# match goes at the ingress write (design review D5), and the dispatch path only
# carries its one bit through the existing select, so that path keeps no reserve and
# is shown against 0.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
if {$revision eq "base"} {
  set reserves {
    indri_bank {update_loop 80.0}
    indri_dir {dispatch_path 0.0 ingress_write 220.0}
  }
  set label reserve
} elseif {$revision eq "coarse"} {
  # The drop puts the mode select into the update loop, which spends the bank's
  # reserve. Its region match runs in the cycle after the ingress write, from a
  # registered copy of the written tag into each entry's coarse bit (Dispatch path), so
  # the write no longer carries it; an entry selected in that cycle takes the match
  # straight into the dispatch register (match_to_dispatch). Each of these paths needs
  # only to meet setup.
  set reserves {
    indri_bank {update_loop 0.0}
    indri_dir {dispatch_path 0.0 ingress_write 0.0 region_match 0.0 match_to_dispatch 0.0}
  }
  set label setup
} else {
  puts "FAIL reserves: no reserve is kept for revision $revision"
  exit 1
}
if {![dict exists $reserves $::env(LEVEL)]} {
  puts "FAIL reserves: no reserve is kept on $::env(LEVEL)"
  exit 1
}
foreach file [list $build/final.odb $build/final_slow.spef] {
  if {![file readable $file]} {
    puts "FAIL reserves: $file is missing"
    exit 1
  }
}

read_db $build/final.odb
lappend flavors SL
read_timing_libraries
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $build/final_slow.spef

# The update loop is U back to U and R into U. The dispatch path ends at the dispatch
# registers, and the ingress write runs from the request port into the ingress entries.
if {$::env(LEVEL) eq "indri_bank"} {
  set update [get_cells -filter "ref_name =~ SDF*" u_update.*]
  set read [get_cells -filter "ref_name =~ SDF*" u_lookup.r_*]
  set groups [list update_loop [list [concat $update $read] $update]]
} else {
  set dispatch [get_cells -filter "ref_name =~ SDF*" u_switch.dispatch_q*]
  set ingress [get_cells -filter "ref_name =~ SDF*" u_ingress.data_q*]
  set groups [list dispatch_path [list [all_registers] $dispatch] \
    ingress_write [list [get_ports {req_data[*]}] $ingress]]
  if {$revision eq "coarse"} {
    set tag [get_cells -filter "ref_name =~ SDF*" u_ingress.request_tag*]
    set coarse [get_cells -filter "ref_name =~ SDF*" u_ingress.coarse_q*]
    lappend groups region_match [list $tag $coarse] match_to_dispatch [list $tag $dispatch]
  }
}

set failures 0
set stream [open $reports/reserves.txt w]
foreach {name ends} $groups {
  lassign $ends from to
  if {![llength $from] || ![llength $to]} {
    puts "FAIL reserves: no registers found for $name"
    exit 1
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1]
  if {![llength $paths]} {
    puts "FAIL reserves: no timed path for $name"
    exit 1
  }
  set slack [expr {[get_property [lindex $paths 0] slack]}]
  set reserve [dict get [dict get $reserves $::env(LEVEL)] $name]
  set verdict [expr {$slack >= $reserve ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  set line [format "%s %s_%-16s %8.1f ps  (%s >= %.0f)" $verdict $label $name $slack \
    [expr {$label eq "setup" ? "slack" : "reserve"}] $reserve]
  puts $line
  puts $stream $line
  report_checks -from $from -to $to -path_delay max -corner slow -format full -fields {fanout} -digits 1 \
    > $reports/reserves_$name.txt
}
close $stream
exit [expr {$failures > 0}]
