# Release 1.4's top: release 1.3's signed-off top with ECO 1
# The limits and the top's settings are release 1.3's. The frozen table and the
# goals follow from the ECO's plan and are written by make eco1-frozen.
include = ["signoff/zfb_top.limits.toml", "signoff/zfb_top.common.toml", "signoff/zfb_top_eco1.frozen.toml"]
design = "build/eco1/tree/design.json"

# The patched design, from make eco1-tree, and the ECO's own database
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"
