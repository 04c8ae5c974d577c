# CJT reconstructor release 1.3, the 1.2 GHz grade, flat on ASAP7: the specification's limits

kind = "block"
kit = "asap7"

# Planned size is about 51,000 placed cells; the ceiling is twice that.
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power is an estimate, 1.5 mW for each macro.
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# Clocks
# 1.2 GHz, rounded down
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Report input from the adjacent UCI decoder
[[timing.port]]
name = ["report_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Precoder output to the weight loader across the die
[[timing.port]]
name = ["precoder_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Lane count within the accepted range
[[goal]]
figure = "bench_lanes"
min = 12
max = 16

# Cycles per full report in the sustained run: 6,400 with 16 lanes and 8,200 with 12 to 15.
# The product is 0 for 12 to 15 lanes and 24 for 16 lanes.
[[goal]]
figure = "report_cycle_margin"
value = "8200 - 75 * (bench_lanes - 12) * (bench_lanes - 13) * (bench_lanes - 14) * (bench_lanes - 15) - bench_report_cycles"
min = 0

# Release 1.2's outline, whose abstract the grade keeps: a die of 156.276 x 112.860 um
[[goal]]
figure = "die_area_um2"
max = 17638
