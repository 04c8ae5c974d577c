# Global routing

source flow/common.tcl
source flow/stage.tcl

load_checkpoint 5_2_cts_repair [list $slow_corner $fast_corner]
set ::clock_tree_built 1
read_constraints func
set_parasitics_estimate

# Route globally and fail on overflow
proc route_globally {args} {
  global report_dir
  if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt {*}$args} message]} {
    fail "global routing overflows: $message"
  }
}
pin_access
route_globally -congestion_iterations 100 -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing global_route_unrepaired
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Keep 15 ps of hold margin, because detailed routing took about 9 ps of hold at FF in the first routed run. The
# margin needs about 3,000 buffers, past the default budget of 5%, so the budget is 10%.
repair_setup_and_hold 5 15 10
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement is not clean: $message"
}
route_globally -end_incremental
puts "flow: check_placement is clean"

save_checkpoint 5_3_global_route
write_guides $flow_dir/5_3_global_route.guide

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing global_route
