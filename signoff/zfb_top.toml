include = ["signoff/zfb_top.limits.toml", "signoff/zfb_top.common.toml"]
design = "designs/zfb_top.json"

# The bench's C++ build has taken up to an hour on a loaded machine, against a
# default time-out of 60 minutes, so every tool's time-out is tripled
patience = 3

[files]
synth = "build/zfb_top/1_synth.v"
odb = "build/zfb_top/6_final.odb"
gds = "build/zfb_top/6_final.gds"
