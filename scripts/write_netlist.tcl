# Write the logical netlist of one stage's database, without the physical-only cells, as the final stage does
#
#   env FLOW_DIR=... STAGE_DB=4_3_detail_place openroad -exit scripts/write_netlist.tcl
#
# The netlist goes to FLOW_DIR/STAGE_DB.v. The script fails on a missing database.

source flow/common.tcl

set stage_db $::env(STAGE_DB)
if {![file exists $flow_dir/$stage_db.odb]} {
  fail "write_netlist: no $flow_dir/$stage_db.odb"
}
load_checkpoint $stage_db
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $flow_dir/$stage_db.v
puts "flow: wrote $flow_dir/$stage_db.v"
