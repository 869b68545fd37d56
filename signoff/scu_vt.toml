# Surfbird-SCU after the Vt recovery ECO
include = ["signoff/scu.limits.toml", "signoff/scu.common.toml"]
design = "design.json"

[files]
synth = "build/scu/1_synth.v"
odb = "build/scu_vt/final.odb"
gds = "build/scu_vt/final.gds"

# The ECO swaps the threshold flavor of logic cells in place (same footprint and pins), so every
# wire, via and fill shape of the closed block stays as it was
[frozen]
start = "build/scu/final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "Vt recovery on the closed database: cells change flavor in place, no wire is added or moved"
