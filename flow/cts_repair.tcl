# Timing repair after the tree

source flow/common.tcl
source flow/stage.tcl

# Time the propagated tree
# With the tree built, the SDC takes the port delays from the register nearest the mean clock arrival.
load_checkpoint 5_1_cts [list $slow_corner $fast_corner]
set ::clock_tree_built 1
# Repair input hold with the flow's margin beyond the SDC's (see the func SDC)
set ::input_hold_margin $repair_input_hold_margin
puts "flow: input hold margin $repair_input_hold_margin ps"
read_constraints func
set_parasitics_estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement
check_timing_setup
report_stage_timing cts_unrepaired

# Balance the gated branches of the tree
source flow/gate_balance.tcl
estimate_parasitics -placement
report_stage_timing cts_balanced

# Order the scan chains along the tree
# Placement stitched the chains by location, and a hop between registers on different clock leaves then needs
# hold buffers at FF. In tree order most hops stay within one leaf, and a hop between leaves steps to the earlier one.
source flow/scan_order.tcl
estimate_parasitics -placement

# Buffer the scan enable
# Both modes hold scan_enable by case analysis, so repair_design leaves its 6,000 loads on one unbuffered net unless
# the case is lifted for this step.
unset_case_analysis [get_ports scan_enable]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_enable]
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5

# Repair setup at the slow corner and hold at both corners
# Most hold misses after the tree are on scan inputs, and their repair takes about 3,700 buffers, so the buffer
# budget is a fifth of the design.
repair_setup_and_hold $cts_setup_margin 10 20

# Legalize the repairs
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "check_placement is not clean: $message"
}
puts "flow: check_placement is clean"

check_slvt_share cts_repair $slvt_stage_limit_pct
save_checkpoint 5_2_cts_repair

# Report timing after the tree
estimate_parasitics -placement
report_stage_timing cts
