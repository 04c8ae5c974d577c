# Constraints shared by every mode

# Clock propagation after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views exist at the typical corner only, so the macros carry a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports *]
set_load 8 [get_ports precoder_*]

# The bound on the crossings below: the core period that the func SDC names (core_period), or 1 ns in the shift SDC,
# which keeps the functional bound.
set crossing_bound [expr {[info exists core_period] ? $core_period : 1000}]

# Crossings between clk and apb_pclk
# clk and apb_pclk are asynchronous. Every crossing is a two-stage synchronizer or a handshake with held data, so
# the core period bounds the skew between the bits of a word.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# The APB to core crossings have the same structure and bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# A synchronizer samples asynchronously, so a hold check across the crossing has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Same for the APB to core direction.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
