# APB reset paths to the first stages

set check_name reset_path
source [file join [file dirname [info script]] check_common.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/checks/reset_path.txt"}]
set expected_bound $::env(EXPECTED_BOUND)

read_corner $corner
read_layout
read_mode func
read_parasitics

# Report both first stages
set targets [list core [get_pins *u_core_apb_reset*first_stage*/D] apb [get_pins *u_apb_reset*first_stage*/D]]
set channel [open $report w]
puts $channel "$design apb_presetn to the reset synchronizers' first stages, func at $corner, [file tail $sdc_dir]\
  SDC, database $layout_db"
dict for {side pins} $targets {
  check [expr {[llength $pins] == 1}] "one $side first stage"
  if {[llength $pins] != 1} continue
  sta::redirect_string_begin
  report_checks -from [get_ports apb_presetn] -to $pins -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  puts $channel $text

  # Read the bound in force and the slack
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay\s*$} $text -> bound] ||
      ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $text -> slack]} {
    check 0 "$side path report parsed"
    continue
  }
  puts "reset_path: $side first stage [get_full_name $pins]: max_delay $bound ps, slack $slack ps"
  if {$side eq "core"} {
    check [expr {abs($bound - $expected_bound) < 0.05}] "core first stage bound $bound ps is the expected $expected_bound ps"
  } else {
    check [expr {abs($bound - 10000) < 0.05}] "APB first stage bound $bound ps is 10000 ps"
  }
  check [expr {$slack >= 0}] "$side first stage slack $slack ps"
}
close $channel
puts "reset_path: report in $report"
finish
