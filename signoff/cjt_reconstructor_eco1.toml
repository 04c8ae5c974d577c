# CJT reconstructor release 1.1 sign-off configuration

include = "signoff/cjt_reconstructor.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/flow/1_synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cjt_reconstructor_func.sdc"]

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

# Release 1.0's final database is the start
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The ECO moves the D pins of the 22 changed registers to the patched cones. The old cones' gates
(77 cells) and the hold buffers on the old D nets (15 cells) are then left without loads and are removed. The names
come from the functional ECO's change report."""
except = [
  # old cone gates
  "_39002_", "_39003_", "_39006_", "_39007_", "_39009_", "_39010_", "_39011_", "_39012_", "_39013_", "_39016_",
  "_39017_", "_39019_", "_39020_", "_39021_", "_39023_", "_39025_", "_39027_", "_39028_", "_39030_", "_39031_",
  "_39032_", "_39033_", "_39034_", "_39036_", "_39037_", "_39038_", "_39039_", "_39040_", "_39041_", "_39042_",
  "_39044_", "_39045_", "_39047_", "_39048_", "_39049_", "_39050_", "_39051_", "_39052_", "_39054_", "_39055_",
  "_39056_", "_39058_", "_39059_", "_39289_", "_39290_", "_39291_", "_39292_", "_39293_", "_39294_", "_39295_",
  "_39296_", "_39297_", "_39388_", "_39389_", "_39391_", "_39392_", "_39394_", "_39395_", "_39397_", "_39398_",
  "_39399_", "_39400_", "_39401_", "_39402_", "_39403_", "_39404_", "_39405_", "_39407_", "_39408_", "_39409_",
  "_39410_", "_39411_", "_39419_", "_39420_", "_39425_", "_39665_", "_39684_",
  # hold buffers on the old D nets
  "hold6474", "hold6475", "hold6486", "hold6489", "hold6495", "hold6498", "hold6503", "hold6505", "hold6511",
  "hold6548", "hold6555", "hold6560", "hold6585", "hold6596", "hold6600",
]

# ECO size, derived in the specification's section on release 1.1
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 450
