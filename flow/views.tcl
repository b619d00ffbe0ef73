# Abstract and timing views of a routed partition for the top, one corner a session
source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set views $build/views

# The functional constraints hold scan_en at 0, so their models have no check on it.
# The shift models come from the shift constraints, which leave scan_en free, in a
# session of their own, and read the partitions' shift models.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
file mkdir $views
read_db $build/final.odb
lappend flavors SL

# Liberty of this corner alone. With several corners loaded, the fast view would get
# the slow clock-to-output.
define_corners $corner
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach library [cell_libraries $kit_corner $flavors] {
  read_liberty $library
}
foreach master $macro_masters {
  read_liberty [macro_view $master $view liberty]
}

# Constraints without port drivers, on the built tree, then the views
set ::env(INDRI_VIEWS) 1
set ::clock_tree_built 1
read_constraints
read_spef $build/final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
write_timing_model -library_name ${top_module}_$view $views/${top_module}_$view.lib
if {$mode ne "func"} {
  exit
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
}

# Outputs tied to a constant have no arc in the timing view, so the top needs their
# values to hold the inputs that they drive.
if {$corner eq "slow"} {
  set stream [open $views/${top_module}_constants.txt w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set inverted 0
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set master [[$driver getInst] getMaster]
      set name [$master getName]
      if {[string match TIEHI* $name] || [string match TIELO* $name]} {
        puts $stream "[$bterm getName] [expr {[string match TIEHI* $name] ^ $inverted}]"
        break
      }
      if {![regexp {^(BUF|INV|HB)} $name]} break
      if {[string match INV* $name]} {
        set inverted [expr {!$inverted}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  close $stream
}
