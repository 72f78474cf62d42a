include = ["signoff/zfb_top.limits.toml", "signoff/zfb_top.common.toml"]
design = "designs/zfb_top.json"

[files]
synth = "build/zfb_top/1_synth.v"
odb = "build/zfb_top/6_final.odb"
gds = "build/zfb_top/6_final.gds"
