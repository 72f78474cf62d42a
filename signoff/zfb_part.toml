include = "signoff/zfb_part.limits.toml"
design = "designs/zfb_part.json"

# The bench's C++ build has taken up to an hour on a loaded machine, against a
# default time-out of 60 minutes, so every tool's time-out is tripled
patience = 3

[files]
synth = "build/zfb_part/1_synth.v"
odb = "build/zfb_part/6_final.odb"
gds = "build/zfb_part/6_final.gds"

# Modes
# The SDC takes its mode from sdc_mode. Shift holds test_mode and scan_en high
# and runs the clock at 20 MHz, func and mbist hold both low.
[[mode]]
name = "func"
sdc = ["constraints/zfb_part.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/zfb_part.sdc"]
vars = { sdc_mode = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/zfb_part.sdc"]
vars = { sdc_mode = "mbist" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are inserted and stitched after synthesis, so the RTL's scan outputs are tied low and the chains exist only in the layout"

# The partition's port budgets come from the top, which launches every
# partition input from a flop and captures every output in a flop.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Power and IR are judged at full load: the window covers only the sustained
# four-window traffic of the workload run, whose bounds the bench prints.
[power]
from_ns = "load_from_ns"
to_ns = "load_to_ns"
