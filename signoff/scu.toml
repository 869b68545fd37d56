# Surfbird-SCU closed block
include = ["signoff/scu.limits.toml", "signoff/scu.common.toml"]
design = "design.json"

[files]
synth = "build/scu/1_synth.v"
odb = "build/scu/final.odb"
gds = "build/scu/final.gds"
