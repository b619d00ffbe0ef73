# Timing repair and detailed placement
source [file dirname [info script]]/common.tcl

read_db $build/gpl.odb
read_timing_libraries
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Every input port drives one buffer, so that the block's input load is that buffer's.
# Synthesis buffers only the outputs.
buffer_ports -inputs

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

# Layout picture
write_def $build/place.def
set lefs [concat [list $tech_lef] [cell_lefs $flavors] [lmap master $macro_masters {macro_view $master slow lef}]]
exec $::env(PYTHON_EXE) $flow_dir/layout_image.py $build/place.def $reports/place.png {*}$lefs
