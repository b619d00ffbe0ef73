# Clock insertion delay and skew over every register of the hierarchy, flat.
# Run as sta -no_init -exit scripts/clock_flat.tcl from the repository, after every
# level is routed. Exits 1 over a limit or when any input is missing.

set repository [file dirname [file dirname [file normalize [info script]]]]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(LIB_DIR) [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "$repository/build/lib"}]
source $repository/flow/platform.tcl
set build [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$repository/build"}]

# The specification's limits (ps, SS)
set max_insertion 595.0
set max_skew 100.0

# Netlists and parasitics of every level. The partitions come in as their own netlists,
# so that their registers are timed through their own trees.
set top indri_dir
set partitions {u_bank0 indri_bank u_bank1 indri_bank u_bank2 indri_bank u_bank3 indri_bank u_engine indri_engine}
if {[info exists ::env(CHECK_TOP)]} {
  set top $::env(CHECK_TOP)
  set partitions {}
}
set levels [lsort -unique [concat $top [dict values $partitions]]]
foreach level $levels {
  foreach file [list $build/$level/final.v $build/$level/final_slow.spef] {
    if {![file exists $file]} {
      puts "FAIL clock_flat: $file is missing"
      exit 1
    }
  }
}

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach library [cell_libraries $kit_corner {L R}] {
    read_liberty -corner $corner $library
  }
  foreach master $kit_macros {
    read_liberty -corner $corner [macro_liberty $master]
  }
}
foreach level $levels {
  read_verilog $build/$level/final.v
}
link_design $top
foreach corner {slow fast} {
  read_spef -corner $corner $build/$top/final_$corner.spef
  foreach {instance level} $partitions {
    read_spef -corner $corner -path $instance $build/$level/final_$corner.spef
  }
}

# The clock alone, without derates, since the clock budget counts nominal delays
create_clock -name dir_clk -period 1111 [get_ports dir_clk]
set_propagated_clock [get_clocks dir_clk]
set_case_analysis 0 [get_ports scan_en]

# Latest arrival of the rising edge at every register and macro clock pin
proc arrivals {corner} {
  set found {}
  foreach pin [get_pins -hierarchical * -filter "is_clock_pin == 1"] {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} continue
    set worst ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $corner dir_clk" [$path tag]] && ![string match "*$corner*dir_clk*" [$path tag]]} continue
      set time [expr {[$path arrival] * 1e12}]
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
    $paths finish
    if {$worst ne ""} {
      lappend found [get_full_name $pin] $worst
    }
  }
  return $found
}

set failures 0
foreach corner {slow fast} {
  set found [arrivals $corner]
  if {![llength $found]} {
    puts "FAIL clock_flat: no clock pin reached at $corner"
    exit 1
  }
  set sorted [lsort -real -stride 2 -index 1 $found]
  lassign [lrange $sorted 0 1] early_pin early
  lassign [lrange $sorted end-1 end] late_pin late
  set skew [expr {$late - $early}]
  puts [format "%s: %d clock pins, insertion %.1f to %.1f ps, skew %.1f ps" $corner [expr {[llength $found] / 2}] $early $late $skew]
  puts "  earliest $early_pin"
  puts "  latest   $late_pin"
  # Spread by partition
  set groups {}
  foreach {pin time} $found {
    set group [lindex [split $pin /] 0]
    if {![dict exists $partitions $group]} {
      set group top
    }
    dict lappend groups $group $time
  }
  dict for {group times} $groups {
    puts [format "  %-9s %5d pins  %.1f to %.1f ps" $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  if {$corner eq "slow"} {
    if {$late > $max_insertion} {
      puts [format "FAIL clock_insertion: %.1f ps, limit %.0f" $late $max_insertion]
      incr failures
    } else {
      puts [format "PASS clock_insertion: %.1f ps, limit %.0f" $late $max_insertion]
    }
    if {$skew > $max_skew} {
      puts [format "FAIL clock_skew: %.1f ps, limit %.0f" $skew $max_skew]
      incr failures
    } else {
      puts [format "PASS clock_skew: %.1f ps, limit %.0f" $skew $max_skew]
    }
  }
}
exit [expr {$failures ? 1 : 0}]
