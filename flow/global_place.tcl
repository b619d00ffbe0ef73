# Global placement, scan stitching and legalization
source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl

read_db $build/floorplan.odb
read_timing_libraries
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Placement
global_placement -density $place_density -timing_driven

# Scan chains by location
stitch_scan_chains $scan_chain_ports $scan_chain_end_avoid

# Legal placement, so that the checks below see cells on rows and outside the halos
detailed_placement
check_placement -verbose

# Checks and checkpoint
connect_supplies
check_supplies
check_macros
check_constraints
report_area gpl
write_checkpoint gpl
