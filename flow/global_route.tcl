# Global routing

source flow/common.tcl
source flow/stage.tcl

load_checkpoint 5_2_cts_repair [list $slow_corner $fast_corner]
set ::clock_tree_built 1
# Repair input hold with the flow's margin beyond the SDC's (see the func SDC)
set ::input_hold_margin $repair_input_hold_margin
puts "flow: input hold margin $repair_input_hold_margin ps"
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
# Keep a small hold margin for what detailed routing takes, and leave the rest to the ECO stage on extracted
# parasitics. A hop between two registers on one clock leaf has about 13 ps of hold slack at FF, so a margin of 15 ps,
# as before, put a buffer on 1,527 such hops.
repair_setup_and_hold $route_setup_margin $route_hold_margin 10
# Power recovery, where the level asks for it, after the last setup repair and ahead of detailed routing
if {$recover_power_percent > 0} {
  recover_power $recover_power_percent $recover_setup_floor $route_hold_margin 10
}
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement is not clean: $message"
}
route_globally -end_incremental
puts "flow: check_placement is clean"

# Repair hold a second time on the new routes
# Legalizing the first round's buffers took about 9 ps of hold at FF in the run of 11603ff (15.0 to 5.7 ps), and the
# final extraction another 4, which left scan inputs at +1.5 ps. The second round repairs only what the move cost.
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_use [get_lib_cells */*_75t_SL]
repair_hold -hold_margin $route_hold_margin -max_buffer_percent 10
unset_dont_use [get_lib_cells */*_75t_SL]
set_dont_use_cells
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement is not clean after the second hold repair: $message"
}
route_globally -end_incremental
puts [format "flow: after the second hold repair, setup %.1f ps at %s, hold %.1f ps at %s" \
  [sta::worst_slack -max -scene $slow_corner] $slow_corner [sta::worst_slack -min -scene $fast_corner] $fast_corner]

check_slvt_share global_route $slvt_stage_limit_pct
save_checkpoint 5_3_global_route
write_guides $flow_dir/5_3_global_route.guide

# Report timing on global-route parasitics
estimate_parasitics -global_routing
report_stage_timing global_route
