include = ["signoff/zfb_top.limits.toml", "signoff/zfb_top.common.toml"]
design = "build/eco1/tree/design.json"

# The patched design, from make eco1-tree, and the ECO's own database
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"
