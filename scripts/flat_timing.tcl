# Flat timing of indri_dir through its partitions' own netlists, one corner and mode a session

set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
if {$corner ni {slow fast} || $mode ni {func shift}} {
  puts "FAIL flat_timing: corner $corner or mode $mode unknown"
  exit 1
}
set started [clock seconds]

# Summary lines go to the log and to the report
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/flat"}]
file mkdir $reports
set report $reports/${mode}_$corner.rpt
file delete $report
set failures 0

proc note {line} {
  puts $line
  set stream [open $::report a]
  puts $stream $line
  close $stream
}

proc judge {name value limit {better lower}} {
  set pass [expr {$better eq "lower" ? $value <= $limit : $value >= $limit}]
  if {!$pass} {
    incr ::failures
  }
  note [format "%s %-26s %9.1f ps  (limit %s %.0f)" [expr {$pass ? "PASS" : "FAIL"}] $name $value \
    [expr {$better eq "lower" ? "<=" : ">="}] $limit]
}

# Inputs
set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set partitions {u_bank0 indri_bank u_bank1 indri_bank u_bank2 indri_bank u_bank3 indri_bank u_engine indri_engine}
set levels {indri_dir indri_bank indri_engine}
set sdc sdc/indri_dir.$mode.sdc
set inputs [list $sdc]
foreach level $levels {
  lappend inputs $build/$level/final.v $build/$level/final_$corner.spef
}
set missing 0
foreach file $inputs {
  if {![file readable $file]} {
    note "FAIL flat_timing: $file is missing"
    incr missing
  }
}
if {$missing} {
  exit 1
}

note "flat timing of indri_dir, mode $mode, corner $corner, from $build"

# Liberty of this corner alone, with every Vt flavor that a later swap may bring
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
if {![info exists ::env(LIB_DIR)]} {
  set ::env(LIB_DIR) build/lib
}
source flow/platform.tcl
suppress_msg 1212
foreach library [cell_libraries [dict get {slow SS fast FF} $corner] {L R SL}] {
  read_liberty $library
}
foreach master $kit_macros {
  read_liberty [macro_liberty $master]
}

# Netlists, linked through the partitions' modules. Tap cells have no Liberty view
# and are linked as black boxes without a warning each. Any other cell without one
# would leave its paths untimed, so that fails below.
suppress_msg 198
foreach level $levels {
  read_verilog $build/$level/final.v
}
link_design indri_dir
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $level} {
    note "FAIL flat_timing: $instance is not linked to the netlist of $level"
    exit 1
  }
}

# Leaf masters without a timing view
set references {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  dict incr references [get_property $cell ref_name]
}
dict for {reference count} $references {
  if {![string match TAPCELL_* $reference] && ![llength [get_lib_cells -quiet */$reference]]} {
    note "FAIL flat_timing: $count instances of $reference have no timing view"
    incr failures
  }
}

note [format "netlist: %d leaf instances of %d masters" [tcl::mathop::+ {*}[dict values $references]] [dict size $references]]

# Parasitics of the top, then of each partition instance under its own path. The
# top's file must come first: read after the partitions', its boundary nets are not
# joined to theirs, and every crossing loses the load on the far side.
read_spef $build/indri_dir/final_$corner.spef
foreach {instance level} $partitions {
  read_spef -path $instance $build/$level/final_$corner.spef
}

# Every driver with a load must be annotated in full. A wrong path or an unjoined
# boundary shows here, since sta only warns about it.
set annotation $reports/${mode}_${corner}_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set section ""
set unannotated {}
set partial {}
set sections 0
foreach line [split [read $stream] \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    incr sections
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    incr sections
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
close $stream
if {$sections != 2} {
  note "FAIL flat_timing: parasitic annotation report not understood, see $annotation"
  exit 1
}
set loaded {}
foreach name $unannotated {
  set port [get_ports -quiet $name]
  set pin [expr {[llength $port] ? [sta::get_port_pin $port] : [get_pins $name]}]
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  if {[$edges has_next]} {
    lappend loaded $name
  }
  $edges finish
}
if {[llength $loaded] || [llength $partial]} {
  incr failures
  note "FAIL parasitics: [llength $loaded] loaded drivers unannotated, [llength $partial] partially annotated"
  foreach name [lrange [concat $loaded $partial] 0 9] {
    note "  $name"
  }
} else {
  note "PASS parasitics: every loaded driver annotated ([llength $unannotated] drivers without loads)"
}

# In shift the root gates' test enable is high, and sta passes no rising edge through
# an ICG whose enable is held at 1, so every partition register would go unclocked.
# The gates' SE pins are held low instead, before the port budgets are measured. The
# clock arc is the same, and ENA is left free, so the gate still passes the clock.
if {$mode eq "shift"} {
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The clocks are asynchronous, so they have no common period, as expected.
suppress_msg 1010

# The SRAMs have a typical view only, so they keep the partitions' 10% each way.
set srams [get_lib_cells [lmap master $kit_macros {format */%s $master}]]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Unclocked registers and unconstrained endpoints
if {![check_setup -verbose > $reports/${mode}_${corner}_check_setup.txt]} {
  incr failures
  note "FAIL constraints: check_setup found unclocked or unconstrained points, see ${mode}_${corner}_check_setup.txt"
}

# Setup at SS, hold at both corners. A slack of over a second means nothing was timed.
set figures {}
if {$corner eq "slow"} {
  dict set figures setup [sta::worst_slack -max]
}
dict set figures hold [sta::worst_slack -min]
dict for {check slack} $figures {
  if {abs($slack) > 1e6} {
    incr failures
    note "FAIL ${check}_wns_$corner: no path was timed"
  } else {
    judge ${check}_wns_$corner $slack 0 higher
  }
}
if {$corner eq "slow"} {
  note [format "     setup_tns_slow             %9.1f ps" [sta::total_negative_slack -max]]
}

# Clock arrival at every register clock pin, and at the SRAMs' clock pins. The SRAM
# is counted as a register, since it is a stage of the bank's pipeline.
set sinks [all_registers -clock_pins]
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
foreach pin [get_pins -of_objects $sram_cells -filter "is_clock == 1"] {
  if {$pin ni $sinks} {
    lappend sinks $pin
  }
}

# A sink's insertion is the mean of its early and late arrival, which takes the
# derates out again. It includes the delay of the driver that the constraints put on
# the clock port.
set arrivals {}
set spread {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend times $clock [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  set name [get_full_name $pin]
  set group [lindex [split $name /] 0]
  if {![dict exists $partitions $group]} {
    set group top
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $kit_macros ? "sram" : "flop"}]
  dict for {clock values} $times {
    set insertion [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    dict lappend arrivals $clock [list $name $insertion]
    dict lappend spread [list $clock $group $kind] $insertion
  }
}
if {![dict exists $arrivals dir_clk]} {
  incr failures
  note "FAIL clock: dir_clk reaches no register"
}

# Insertion and skew by clock, held to the limits at SS
set max_insertion 595.0
set max_skew 100.0
dict for {clock clock_sinks} $arrivals {
  set sorted [lsort -real -index 1 $clock_sinks]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  note [format "%s: %d sinks, insertion %.1f to %.1f ps" $clock [llength $sorted] $early $late]
  note "  earliest $early_pin"
  note "  latest   $late_pin"
  dict for {key times} [dict filter $spread key [list $clock *]] {
    note [format "  %-9s %-5s %6d  %6.1f to %6.1f ps" {*}[lrange $key 1 2] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  if {$corner eq "slow"} {
    judge insertion_$clock $late $max_insertion
    judge skew_$clock [expr {$late - $early}] $max_skew
  } else {
    note [format "     skew_%-21s %9.1f ps" $clock [expr {$late - $early}]]
  }
}

# Worst paths
if {$corner eq "slow"} {
  report_checks -path_delay max -format end -group_path_count 5 -digits 1 >> $report
  report_checks -path_delay max -format full -digits 1 >> $report
}
report_checks -path_delay min -format end -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -format full -digits 1 >> $report

note [format "%s in %d s" [expr {$failures ? "FAIL" : "PASS"}] [expr {[clock seconds] - $started}]]
exit [expr {$failures ? 1 : 0}]
