include = "signoff/zfb_part.limits.toml"
design = "designs/zfb_part.json"

[files]
synth = "build/zfb_part/1_synth.v"
odb = "build/zfb_part/6_final.odb"
gds = "build/zfb_part/6_final.gds"
