# Surfbird-SCU closed block, 8533 speed grade
include = ["signoff/scu_8533.limits.toml", "signoff/scu_8533.common.toml"]

[files]
synth = "build/8533/build/scu/1_synth.v"
odb = "build/8533/build/scu/final.odb"
gds = "build/8533/build/scu/final.gds"
