# CJT reconstructor release 1.3, the 1.2 GHz grade: sign-off configuration

include = "signoff/cjt_reconstructor_rel13.limits.toml"
design = "rel13/design.json"
patience = 4

[files]
synth = "build/rel13/flow/1_synth.v"
odb = "build/rel13/flow/6_final.odb"
gds = "build/rel13/flow/6_final.gds"

# Modes
# clk_period_ps sets clk to the grade's 0.833 ns in the func SDC; shift keeps its 10 ns clocks.
[[mode]]
name = "func"
sdc = ["constraints/cjt_reconstructor_func.sdc"]
vars = { clk_period_ps = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/cjt_reconstructor_shift.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low"

# Scan ports in functional mode carry half a clk period (chains 0 to 6) and the APB budget (chain 7), as the SDC
# sets them, so that they stay timed while scan_enable is held at 0.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]",
         "precoder_data[60]", "precoder_data[61]", "precoder_data[62]", "precoder_data[63]"]
reason = "read-data bits that no register defines, and the beat's four reserved top bits, are 0 by the register map and the beat format"

[[allow]]
what = "unread_input"
names = ["apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
         "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "the register map reads only the privilege bit of PPROT and defines no writable bit in these byte lanes and positions"

# Crossings between clk and apb_pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.busy_core_reg", "u_apb_regs.u_config_crossing.cfg_valid_reg",
        "u_apb_regs.u_config_crossing.u_handshake.acknowledge_reg", "u_apb_regs.u_config_crossing.u_handshake.request_reg",
        "u_apb_regs.u_event_crossing.u_handshake.acknowledge_reg", "u_apb_regs.u_event_crossing.u_handshake.request_reg"]
reason = "busy and cfg_valid are levels; request and acknowledge are the four-phase handshakes of the configuration word and the event counts"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_config_crossing.u_handshake.held_data[*]_reg"]
to = ["u_apb_regs.u_config_crossing.u_handshake.dest_data[*]_reg"]
reason = "the configuration word is held while the request is up and taken when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_event_crossing.u_handshake.held_data[*]_reg"]
to = ["u_apb_regs.u_event_crossing.u_handshake.dest_data[*]_reg"]
reason = "the event counts are held while the request is up and taken when the synchronized request arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage_reg"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and synchronized on clk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_regs.u_core_apb_reset.u_sync.first_stage_reg", "u_apb_reset.u_sync.first_stage_reg"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and synchronized on apb_pclk and, for the core side of the crossings, on clk"

# Release 1.3's own goals, derived in the specification's section on release 1.3. The die-area goal of at most
# 17,638 um2 is the locked limits' own.
# Power on the workload at TT: release 1.2's 37.02 mW with all but the assumed 12 mW of macro power scaled by 1.2,
# plus 10% for the cells that closure adds
[[goal]]
figure = "power_mw"
max = 45.0

# Hold no smaller than release 1.2's goal of +5.0 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Supply feed
# The SoC feeds each M9 strap at its ends (Specification, section Power grid), which is harsher than a feed along
# the whole pin. The grade keeps release 1.2's straps, so the points are release 1.2's, printed by
# scripts/strap_ends.tcl from the final database.
[power]
sources.VDD = [
  ["M9", 6.160, 2.951], ["M9", 6.160, 109.909], ["M9", 16.960, 2.951], ["M9", 16.960, 109.909],
  ["M9", 27.760, 2.951], ["M9", 27.760, 109.909], ["M9", 38.560, 2.951], ["M9", 38.560, 109.909],
  ["M9", 49.360, 2.951], ["M9", 49.360, 109.909], ["M9", 60.160, 2.951], ["M9", 60.160, 109.909],
  ["M9", 70.960, 2.951], ["M9", 70.960, 109.909], ["M9", 81.760, 2.951], ["M9", 81.760, 109.909],
  ["M9", 92.560, 2.951], ["M9", 92.560, 109.909], ["M9", 103.360, 2.951], ["M9", 103.360, 109.909],
  ["M9", 114.160, 2.951], ["M9", 114.160, 109.909], ["M9", 124.960, 2.951], ["M9", 124.960, 109.909],
  ["M9", 135.760, 2.951], ["M9", 135.760, 109.909], ["M9", 146.560, 2.951],
]
sources.VSS = [
  ["M9", 4.160, 2.951], ["M9", 4.160, 109.909], ["M9", 14.960, 2.951], ["M9", 14.960, 109.909],
  ["M9", 25.760, 2.951], ["M9", 25.760, 109.909], ["M9", 36.560, 2.951], ["M9", 36.560, 109.909],
  ["M9", 47.360, 2.951], ["M9", 47.360, 109.909], ["M9", 58.160, 2.951], ["M9", 58.160, 109.909],
  ["M9", 68.960, 2.951], ["M9", 68.960, 109.909], ["M9", 79.760, 2.951], ["M9", 79.760, 109.909],
  ["M9", 90.560, 2.951], ["M9", 90.560, 109.909], ["M9", 101.360, 2.951], ["M9", 101.360, 109.909],
  ["M9", 112.160, 2.951], ["M9", 112.160, 109.909], ["M9", 122.960, 2.951], ["M9", 122.960, 109.909],
  ["M9", 133.760, 2.951], ["M9", 133.760, 109.909], ["M9", 144.560, 2.951],
]
