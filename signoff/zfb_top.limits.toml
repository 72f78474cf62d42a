# Cassowary-ZFB top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan shift runs every clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "mclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = "cin_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# the top's share of the 2% drop at 1.25 times full-load power
[limits]
ir_drop_pct = 1.1

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# sustained full-load output rate, three kept bins a cycle
[[goal]]
figure = "bench_bins_per_cycle"
min = 3.0

# worst latency over the bench's runs, last coarse sample to first kept bin
[[goal]]
figure = "bench_max_latency_cycles"
max = 64

# outline at RTL freeze: four partition outlines in a 2x2 around the spine, die 3312.48 x 2608.20 um
[[goal]]
figure = "die_area_um2"
max = 8639620
