# 16-lane derivative, functional mode constraints

# The derivative has release 1.x's ports, clocks and budgets.
source [file join [file dirname [info script]] cjt_reconstructor_func.sdc]

# Flow-only margin on precoder_ready's input hold
# The repair stages give inputs 20 ps of margin on hold for what extraction takes after global route (see the
# release's func SDC). In the derivative's run of 5e4180c, extraction gave precoder_ready's hold 17 ps back
# (+23.0 ps at global route, +40.2 ps extracted, at FF), so the repair stages give it no margin. The ECO stage
# repairs hold on extracted parasitics in any case.
if {[info exists ::input_hold_margin]} {
  set_input_delay {*}$core_outside -min 0 [get_ports precoder_ready]
}
