# Cassowary-ZFB partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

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

# the partition's share of the 2% drop at 1.25 times full-load power
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline at RTL freeze: 1.5:1 at 53% utilization, die 1597.44 x 1065.96 um
[[goal]]
figure = "die_area_um2"
max = 1702810
