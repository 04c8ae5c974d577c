# Scan shift mode constraints

# Clocks
# The tester drives both clock ports at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

source [file join [file dirname [info script]] cjt_reconstructor_common.sdc]

# Every flip-flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_enable]
# The reset synchronizers are bypassed, so the tester holds the internal resets directly.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts, and with the bypass they would otherwise reach every
# flip-flop and the ready outputs as timed data.
set_case_analysis 1 [get_ports rst_n]
# Same for the APB reset.
set_case_analysis 1 [get_ports apb_presetn]

# Port budgets
source [file join [file dirname [info script]] cjt_reconstructor_shift_ports.sdc]
