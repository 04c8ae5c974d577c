# Functional mode constraints

# Clocks
# clk runs at 1 GHz unless a level sets clk_period_ps: release 1.3, the 1.2 GHz grade, sets 833 in its flow settings
# and in its sign-off configuration's func mode.
set core_period [expr {[info exists ::clk_period_ps] ? $::clk_period_ps : 1000}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

source [file join [file dirname [info script]] cjt_reconstructor_common.sdc]

# Scan logic is held off in functional mode.
set_case_analysis 0 [get_ports scan_enable]
# The reset synchronizers are in use outside scan mode.
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl

# Hold margin on input ports, for the flow only
# The flow's repair stages set ::input_hold_margin so that inputs arrive that much earlier for hold; sign-off and the
# reports read this file without it, at 0. Input ports lost 16 to 19 ps of hold from global route to extraction in
# the run of 2cf78ab.
if {[info exists ::input_hold_margin]} {
  set input_min [expr {-$::input_hold_margin}]
} else {
  set input_min 0
}

# Report input from the UCI decoder
set core_outside [at_mean_arrival clk]
set report_inputs [get_ports {report_valid report_data* report_first report_last}]
set_input_delay {*}$core_outside -max 400 $report_inputs
set_input_delay {*}$core_outside -min $input_min $report_inputs
set_output_delay {*}$core_outside -max 400 [get_ports report_ready]
set_output_delay {*}$core_outside -min 0 [get_ports report_ready]

# Precoder output to the weight loader
set precoder_outputs [get_ports {precoder_valid precoder_data* precoder_last}]
set_output_delay {*}$core_outside -max 500 $precoder_outputs
set_output_delay {*}$core_outside -min 0 $precoder_outputs
set_input_delay {*}$core_outside -max 500 [get_ports precoder_ready]
set_input_delay {*}$core_outside -min $input_min [get_ports precoder_ready]

# Inputs that a level lists in hold_free_ports take no flow margin on hold: the repairs leave their trunks alone and put
# any delay on the branches (see repair_hold in the flow's stage procedures). The list is empty for releases 1.0 to 1.2.
if {[info exists ::input_hold_margin] && [info exists ::hold_free_ports] && [llength $::hold_free_ports]} {
  set_input_delay {*}$core_outside -min 0 [get_ports $::hold_free_ports]
}

# APB
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min $input_min $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# The chains are static in functional mode. Half a period keeps the ports timed without a tester budget.
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 500 $core_scan_ports
set_input_delay {*}$core_outside -min $input_min $core_scan_ports
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min $input_min [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# Reset inputs
# Each reset gets an arrival at its own clock edge so that the bounds below time it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
set reset_first_stages [get_pins *first_stage*/D]
# rst_n is asserted asynchronously and only reaches the first stage of its synchronizer, so one core period bounds
# the wire to it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stages
# The first stage samples the asynchronous reset, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stages
# apb_presetn reaches two first stages. The core's own copy (u_apb_regs.u_core_apb_reset, on clk) drops the
# configuration word within the clk cycles that the Interface description gives only if the wire to it takes at
# most one core period, as rst_n's does; the APB domain's synchronizer (u_apb_reset) has one APB period.
set apb_reset_core_stage [get_pins *u_core_apb_reset*first_stage*/D]
set apb_reset_apb_stage [get_pins *u_apb_reset*first_stage*/D]
if {[llength $apb_reset_core_stage] != 1 || [llength $apb_reset_apb_stage] != 1} {
  error "func SDC: apb_presetn's first stages not found once each ([llength $apb_reset_core_stage] on clk,\
    [llength $apb_reset_apb_stage] on apb_pclk)"
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_presetn] -to $apb_reset_core_stage
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn] -to $apb_reset_apb_stage
# Neither first stage has a hold requirement.
set_false_path -hold -from [get_ports apb_presetn] -to $reset_first_stages
