include = "signoff/zfb_top.limits.toml"
design = "designs/zfb_top.json"

[files]
synth = "build/zfb_top/1_synth.v"
odb = "build/zfb_top/6_final.odb"
gds = "build/zfb_top/6_final.gds"

# The hardened partition, placed four times
[[macro]]
name = "zfb_part"
lef = "build/zfb_part/abstract/zfb_part.lef"
gds = "build/zfb_part/6_final.gds"
lib = { slow = "build/zfb_part/abstract/zfb_part_slow.lib", typical = "build/zfb_part/abstract/zfb_part_typ.lib", fast = "build/zfb_part/abstract/zfb_part_fast.lib" }

# Modes
# The SDC takes its mode from sdc_mode. Shift holds test_mode and scan_en high
# and runs every clock at 20 MHz, func and mbist hold both low.
[[mode]]
name = "func"
sdc = ["constraints/zfb_top.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zfb_top.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/zfb_top.sdc"]
vars = { sdc_mode = "mbist" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the top's own chains are inserted and stitched after synthesis, so the RTL ties the top chains' outputs low"

# Scan ports: the tester's budget at the pins, 3 ns each way
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.0]

# TAP ports: the board's JTAG chain and pads take 30% of the tck period each way
[[timing.port]]
name = "tdi"
input_ns = [0.0, 15.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 15.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 15.0]

# Functional ports keep their budgets in shift, where every clock runs at 20 MHz
[[timing.port]]
name = "cin_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Supply taps
# Three TopMetal2 taps per rail on each of the north and south edges, where the
# chip's core ring feeds the block. The points are the ones that
# flow/pdn_top.tcl writes to build/zfb_top/power_sources.toml, and make's
# signoff target compares the two.
[power]
sources.VDD = [["TopMetal2", 552.08, 15.78], ["TopMetal2", 1656.24, 15.78], ["TopMetal2", 2760.40, 15.78], ["TopMetal2", 552.08, 2592.42], ["TopMetal2", 1656.24, 2592.42], ["TopMetal2", 2760.40, 2592.42]]
sources.VSS = [["TopMetal2", 552.08, 29.78], ["TopMetal2", 1656.24, 29.78], ["TopMetal2", 2760.40, 29.78], ["TopMetal2", 552.08, 2578.42], ["TopMetal2", 1656.24, 2578.42], ["TopMetal2", 2760.40, 2578.42]]
