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

check_placement -verbose
connect_supplies
write_checkpoint eco
