# Detailed placement

source flow/common.tcl

load_checkpoint 4_2_resize
read_constraints func
set_parasitics_estimate

# Legalize
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "check_placement is not clean: $message"
}
puts "flow: check_placement is clean"

save_checkpoint 4_3_detail_place
write_def $flow_dir/4_3_detail_place.def

# Report placed timing at the slow corner
estimate_parasitics -placement
check_timing_setup
set timing_report $report_dir/placed_timing.txt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 20 -format end >> $timing_report
report_design_area >> $timing_report
report_worst_slack -max
report_tns

# Report the Vt mix
set counts [dict create L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(S?L)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set placed [expr {[dict get $counts L] + [dict get $counts SL]}]
set vt_line [format "Vt mix: %d placed cells, %d SLVT (%.1f%%)" $placed [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $placed}]]
set channel [open $timing_report a]
puts $channel $vt_line
close $channel
puts "flow: $vt_line"
puts "flow: placed timing in $timing_report"
