# Run the flow's SLVT share bound (check_slvt_share in flow/common.tcl) on one stage's database
#
#   env FLOW_DIR=... LEVEL_SETTINGS=... STAGE_DB=5_3_global_route LIMIT_PCT=0.05 openroad -exit scripts/slvt_bound.tcl
#
# Exits 1 with FLOW FAIL when the share is above LIMIT_PCT, as the stages do.

source flow/common.tcl

set stage_db $::env(STAGE_DB)
if {![file exists $flow_dir/$stage_db.odb]} {
  fail "slvt_bound: no $flow_dir/$stage_db.odb"
}
load_checkpoint $stage_db
check_slvt_share $stage_db $::env(LIMIT_PCT)
