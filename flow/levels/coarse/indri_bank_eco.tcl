# indri_bank ECO settings of the coarse revision: the base's, with the tree's last
# inner buffers and their parents moved to their loads.
source [file dirname [file dirname [file normalize [info script]]]]/indri_bank.tcl

# The tree builder legalized three of the drop's level-4 clock buffers east of SRAM 2
# (x = 81 to 87 um), while their leaves stand in the column between SRAMs 0 and 1
# (x = 22 to 44 um). Their nets crossed the SRAMs, and the registers of those leaves
# came 60 to 110 ps after the rest (P61: 223 to 337 ps inside the bank, and 113 ps of
# skew through the hierarchy against 100). Round 1 of the ECO moves each inner buffer
# that drives only leaf buffers to its leaves' center when it stands more than 30 um
# from it, and then each parent of a moved buffer to its loads' center on the same
# condition; the ECO's legalization places them and its reroute rewires them. With
# the level-4 buffers alone (P68) the bank's registers came within 223.7 to 318.4 ps,
# since their parent stayed east of SRAM 2; with the parents too, a trial at global
# route on P68's round-2 database gave 226.5 to 276.0 ps.
proc level_clock_trim {} {
  set block [ord::get_db_block]
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]]} {
        set count 0
        break
      }
      foreach leaf_iterm [[[$load findITerm Y] getNet] getITerms] {
        if {![$leaf_iterm isOutputSignal] && [string match BUF* [[[$leaf_iterm getInst] getMaster] getName]]} {
          set count -1
        }
      }
      if {$count < 0} break
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count <= 0} continue
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]
    lassign [[$driver findITerm Y] getAvgXY] found x y
    if {abs($center_x - $x) + abs($center_y - $y) > 30000} {
      lappend moves $driver $center_x $center_y
    }
  }

  # Parents of the moved buffers, on their loads' new places
  set parents {}
  foreach {driver center_x center_y} $moves {
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
    set parent [[$input getFirstOutput] getInst]
    if {[string match BUF* [[$parent getMaster] getName]] && $parent ni $parents} {
      lappend parents $parent
    }
  }
  foreach {driver center_x center_y} $moves {
    clock_buffer_move $driver $center_x $center_y
  }
  set count [expr {[llength $moves] / 3}]
  foreach parent $parents {
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    set center_x [expr {$sum_x / $loads}]
    set center_y [expr {$sum_y / $loads}]
    lassign [[$parent findITerm Y] getAvgXY] found x y
    if {abs($center_x - $x) + abs($center_y - $y) > 30000} {
      clock_buffer_move $parent $center_x $center_y
      incr count
    }
  }
  puts "eco: $count inner clock buffers moved to their loads"
}

proc clock_buffer_move {driver center_x center_y} {
  lassign [$driver getLocation] x y
  $driver setPlacementStatus PLACED
  $driver setLocation [expr {$center_x - [[$driver getMaster] getWidth] / 2}] $center_y
  puts [format "eco: %s moved from (%.1f, %.1f) to its loads' center (%.1f, %.1f)" [$driver getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}]]
}
