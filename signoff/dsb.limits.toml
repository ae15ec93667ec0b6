# DSB limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size about 50,000 instances; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for static IR
[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_64x28 = 0.5
macro_mw.fakeram7_256x34 = 0.5
macro_mw.fakeram7_256x32 = 0.5

# functional clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.056471]

[[timing.clock]]
name = ["clk_cmd"]
modes = ["func"]
period_ns = 3.764706
uncertainty_ns = [0.008, 0.112941]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift: one test clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west: transport streams, 65% of clk_core
[[timing.port]]
name = ["trn_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

# north and south: links, 45% of clk_link
[[timing.port]]
name = ["lnk*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# east: commands, 40% of clk_cmd
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# east: ring, 2.5 ns of clk_ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# one 512-bit beat per clk_core cycle in each direction
[[goal]]
figure = "bench_rd_gbytes_per_s"
min = 68.0

[[goal]]
figure = "bench_wr_gbytes_per_s"
min = 68.0

# last completion beat at a link pin to first beat at the transport pin, no contention
[[goal]]
figure = "bench_cpl_latency_cycles"
max = 10

# outline fixed at RTL freeze: 53% starting utilization, 1.2:1 wider than tall
# (core 321.84 x 267.84 um inside a 2.16 um margin)
[[goal]]
figure = "die_area_um2"
max = 88768

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.19
max = 1.21
