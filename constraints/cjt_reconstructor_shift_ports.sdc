# Scan shift port budgets, shared by every level

source /opt/signoff/sdc.tcl

# Core clock ports
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n report_valid report_data* report_first report_last precoder_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {report_ready precoder_valid precoder_data* precoder_last
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB clock ports
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*
  apb_pprot* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[7]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Test controls
set_input_delay {*}$core_outside -max 5000 [get_ports {scan_enable scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_enable scan_mode}]
