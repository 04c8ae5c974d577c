# Detailed routing

source flow/common.tcl

load_checkpoint 5_3_global_route
set_parasitics_estimate
if {![grt::have_routes]} {
  read_guides $flow_dir/5_3_global_route.guide
}

# Route the signals on M2 to M7
set drc_report $report_dir/detail_route_drc.txt
detailed_route -output_drc $drc_report -output_maze $flow_dir/logs/detail_route_maze.log -verbose 1

# Count the router's violations
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "flow: detailed routing left $violations violations"

# Check antennas
check_antennas -report_file $report_dir/detail_route_antennas.txt
puts "flow: antenna check in $report_dir/detail_route_antennas.txt"

save_checkpoint 5_4_detail_route
