# Fill, final database, netlist, parasitics and GDS
source [file dirname [info script]]/common.tcl

read_db $build/eco.odb
lappend flavors SL
read_timing_libraries
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl

# Fill every row, with fill of each flavor so that every implant has its own
set fillers {}
foreach flavor $flavors {
  foreach name {FILLERxp5 FILLER} {
    lappend fillers ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose
connect_supplies
check_supplies
check_macros

# Database, DEF and netlist
write_checkpoint final
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v

# Parasitics. The kit has one extraction rule set, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $build/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
report_area final
report_timing_summary final
report_clock_latency -include_internal_latency -digits 1 > $reports/final_latency.txt
report_clock_skew -digits 1 >> $reports/final_latency.txt
if {[llength [info procs report_level_paths]]} {
  report_level_paths final
}

# GDS, with the kit's cells and the partitions' own layouts as instances
set lefs [concat [list $tech_lef] [cell_lefs $flavors] [lmap master $macro_masters {file normalize [macro_view $master slow lef]}]]
set layouts [lmap flavor $flavors {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $flavor}]
foreach master $macro_masters {
  set partition [file dirname $build]/$master/final.gds
  if {[file exists $partition]} {
    lappend layouts [file normalize $partition]
  }
}
exec $::env(PYTHON_EXE) $flow_dir/stream_gds.py $build/final.def $build/final.gds $top_module {*}$lefs -- {*}$layouts \
  >@ stdout 2>@ stderr

# Views for the layout picture, which make draws apart from the stage
set stream [open $build/final_lefs.txt w]
puts $stream $lefs
close $stream
