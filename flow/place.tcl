# Timing repair and detailed placement
source [file dirname [info script]]/common.tcl

read_db $build/gpl.odb
read_timing_libraries
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Synthesis leaves one tie cell of each kind, which would drive its loads across the
# whole block. Each load gets its own tie cell beside it.
set tie_flavor [lindex $flavors 0]
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_$tie_flavor/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_$tie_flavor/H

# Every port gets its own buffer, so that the block's input load and output drive are
# that buffer's.
buffer_ports -inputs -outputs

# Electrical and setup repair at placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Checks, reports and checkpoint
connect_supplies
check_supplies
check_macros
check_constraints
report_area place
report_timing_summary place
if {[llength [info procs report_level_paths]]} {
  report_level_paths place
}
write_checkpoint place

# Placement and views for the layout picture, which make draws apart from the stage
write_def $build/place.def
set stream [open $build/place_lefs.txt w]
puts $stream [concat [list $tech_lef] [cell_lefs $flavors] [lmap master $macro_masters {file normalize [macro_view $master slow lef]}]]
close $stream
