# Islay-WFC: the specification's limits for the block islay_wfc

kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 32,000 cells, held here at twice that as a ceiling
cells = 64000

[limits]
# 2% per rail at 1.25 times the workload's power, static drop being linear in current
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5; the block grid ends on TopMetal1, TopMetal2 is the chip's
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: core 103 MHz, APB 25 MHz, scan shift 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.29]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.29]

# Streams: the neighbor abuts the south edge
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# APB3
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Latency from a frame's last input beat to its last command beat
[[goal]]
figure = "bench_latency_cycles"
max = 60000

# Throughput: frames arrive at up to 1.5 kHz, one per 68,000 cycles
[[goal]]
figure = "bench_frame_interval_cycles"
max = 68000

# Outline, fixed at RTL freeze: 52% utilization at 1.61:1 with the long side south gives a
# die of 3,428.25 x 2,128.14 um
[[goal]]
figure = "die_area_um2"
min = 7290000
max = 7300000
