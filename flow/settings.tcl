# Flow settings

# Design and platform
set design_name cjt_reconstructor
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set lib_dir $flow_dir/lib
set report_dir $flow_dir/reports

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_256x32}
set cell_groups {AO INVBUF OA SEQ SIMPLE}
# Flavours of the cells that the layout stages read: LVT first, which sets the flops and the clock tree, then SLVT
set cell_vts {L SL}

# Synthesis
set synth_vt L
set synth_corner SS
set abc_delay_target 1000
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
# Flatten after the generic mapping, so that constants reach the logic of every unit before technology mapping
set synth_flatten_early 0

# The platform bars the xp and x1p sizes for pin access. DFFHQx4 and the low-active flops have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Scan
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chain_count 8

# Floorplan
# The outline is fixed at RTL freeze: 3,311 sites by 473 rows inside a 2.16 um margin, a die of 183.114 x 132.030 um.
# The specification's Floorplan section derives it from the freeze netlist at 45% utilization and 1.4 to 1.
set core_sites 3311
set core_rows 473
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set keepout_size 18.0
set macro_halo 2.0

# Macro rows step by eight cell rows, which is also 45 M4 tracks, so the SRAM pins land on track.
set macro_row_step 2.16
set macro_channel_min 14.0
set subband_column_offset 35.0
# Distance from the die's east edge to the subband column's east face; empty where the offset above places it
set subband_column_east_gap {}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Pin positions taken from another release's abstract (empty: the pin placer's)
set fixed_pins_file {}

# Power grid
set rail_pitch 0.54
set strap_pitch_m5 5.4
set mesh_pitch 10.8

# Placement
set place_density 0.60
# Inputs that the func SDC holds by case analysis but that switch in another mode, and so take a port buffer
set buffered_case_ports {}
set tap_distance 25
# Tie cells: repair_tie_fanout gives each load a tie cell of its own. With tie_share set, the resize stage instead
# groups each tie net's loads within tie_max_fanout loads and tie_max_span um and places one tie cell a group.
set tie_share 0
set tie_max_fanout 0
set tie_max_span 0
set tie_max_load_ff 0
set tie_wire_ff_per_um 0
set tie_port_load_ff 0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# Clock tree
# The sink clusters' buffer (empty: the tree's BUFx12) and whether the tree builder adds dummy loads to balance it
set cts_sink_buffer {}
set cts_dummy_loads 1
# Gated groups of clk are balanced to within the tolerance of the ungated registers' mean arrival at SS.
set gate_balance_buffer BUFx2_ASAP7_75t_L
set gate_balance_tolerance 6.0
# The sizes that a late gate steps through, smallest first
set gate_balance_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}

# Timing
# Flow-only margin on input hold in the repair stages, read by the func SDC; INPUT_HOLD_MARGIN overrides it.
set repair_input_hold_margin [expr {[info exists ::env(INPUT_HOLD_MARGIN)] ? $::env(INPUT_HOLD_MARGIN) : 20}]
set route_hold_margin 8
# Hold floor of the ECO stage at either corner, in ps: sign-off's bound of 0 unless a level's goal asks more
set eco_hold_floor 0
# Buffers in a row that the ECO stage puts ahead of a pin that its hold repair left short
set eco_mend_depth 1
# Setup margins of the repairs after the tree and at global route, in ps
set cts_setup_margin 10
set route_setup_margin 5
# Inputs whose trunk the hold repairs leave alone (see repair_hold in stage.tcl)
set hold_free_ports {}
set slow_corner SS
set fast_corner FF
set slvt_dont_use {DFF*_75t_SL SDF*_75t_SL ICG*_75t_SL TIE*_75t_SL}
# Bound on the SLVT share of the placed cells, in percent, at the stages that can add SLVT and at the ECO stage; empty
# leaves the count out (releases 1.0 to 1.2 and the derivative)
set slvt_stage_limit_pct {}
set slvt_eco_limit_pct {}
# Whether the setup repairs keep every flavour in their first pass but make no Vt swap, and swap to SLVT in a second
# pass only (1), or bar SLVT in the first pass (0, releases 1.0 to 1.2 and the derivative)
set slvt_repair_by_swap 0
# RVT flops, clock gates and ties, barred where a level reads RVT, so that the registers and the tree keep LVT
set rvt_dont_use {DFF*_75t_R SDF*_75t_R ICG*_75t_R TIE*_75t_R}
# Power recovery at global route, after the last setup repair: the share of paths with slack that repair_timing
# -recover_power works on (0 leaves it out) and the setup floor at the slow corner that it keeps, in ps
set recover_power_percent 0
set recover_setup_floor 25

# Level settings
# A derivative level overrides the values above in a settings file of its own, named by LEVEL_SETTINGS.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
# The entry of the fixed-outline table that the floorplan checks read: the top's name unless a level names its own
if {![info exists outline_level]} {
  set outline_level $design_name
}
