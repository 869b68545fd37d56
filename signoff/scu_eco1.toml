# Surfbird-SCU after Functional ECO 1: layer counters and ID 0x5C0A_0002 (release 1.2)
include = ["signoff/scu.limits.toml", "signoff/scu.common.toml"]
design = "design_eco1.json"

[files]
synth = "build/eco1/build/scu/1_synth.v"
odb = "build/scu_eco1/final.odb"
gds = "build/scu_eco1/final.gds"

# The patch adds the counters' flops, gates and logic, replaces the response multiplexer and
# hangs the new flops on the clock tree and the scan chains; every other cell stays where the
# release 1.0 database placed it
[frozen]
start = "build/scu_vt/final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_cfg.g_counter*", "u_cfg.count_event*", "eco1_*"]
reason = "Functional ECO 1: the counters' new flops, clock gates and their buffers, the patch's logic, the scan_en branches and the repair's buffers are new, and the old response multiplexer is removed"
