# Resizing and design repair

source flow/common.tcl

load_checkpoint 4_1_global_place
read_constraints func
set_parasitics_estimate
estimate_parasitics -placement

# Buffer the ports
# buffer_ports passes over an input under case analysis, so the func SDC's hold at 0 is lifted for the ports that
# the level names here.
foreach port $buffered_case_ports {
  unset_case_analysis [get_ports $port]
}
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
foreach port $buffered_case_ports {
  set_case_analysis 0 [get_ports $port]
}

# Share the tie cells among nearby loads, where the level asks for it, ahead of the design repair
if {$tie_share} {
  source flow/tie_share.tcl
  share_ties $tie_max_fanout $tie_max_span $tie_max_load_ff $tie_wire_ff_per_um $tie_port_load_ff
}

# Repair slew, capacitance, fanout and long wires
repair_design -slew_margin 10 -cap_margin 10
if {!$tie_share} {
  repair_tie_fanout TIELOx1_ASAP7_75t_L/L
  repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
}

# Repair setup ahead of the tree
# The flops and clock cells stay LVT by dont_use, so only logic can move to SLVT here.
repair_timing -setup -setup_margin 0
report_worst_slack -max

report_design_area
check_slvt_share resize $slvt_stage_limit_pct
save_checkpoint 4_2_resize
