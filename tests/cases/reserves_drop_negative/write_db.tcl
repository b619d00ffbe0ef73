# Database of the bad case's netlist, without placement, for the reserves check
source flow/platform.tcl
read_lef $tech_lef
foreach lef [cell_lefs {R}] {
  read_lef $lef
}
read_verilog tests/cases/reserves_drop_negative/final.v
link_design indri_bank
write_db $::env(BUILD_DIR)/final.odb
