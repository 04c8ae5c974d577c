# 16-lane derivative, scan shift constraints

# Clocks
# The tester drives both clock ports at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

source [file join [file dirname [info script]] cjt_reconstructor_common.sdc]

# Every scan flip-flop takes its scan input while shifting.
# scan_enable is held at the flip-flops' SE pins and not at the port, because OpenSTA passes only the falling clock
# edge through an ICG whose SE is held at 1. The clock gates' SE pins stay timed from the port.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
# The reset synchronizers are bypassed, so the tester holds the internal resets directly.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts, and with the bypass they would otherwise reach every
# flip-flop and the ready outputs as timed data.
set_case_analysis 1 [get_ports rst_n]
# Same for the APB reset.
set_case_analysis 1 [get_ports apb_presetn]

# Port budgets
source [file join [file dirname [info script]] cjt_reconstructor_shift_ports.sdc]
