# Surfbird-SCU 8533 speed grade after the hold buffer recovery ECO (release 1.3)
include = ["signoff/scu_8533.limits.toml", "signoff/scu_8533.common.toml"]

[files]
synth = "build/8533/build/scu/1_synth.v"
odb = "build/8533/build/scu_rec/final.odb"
gds = "build/8533/build/scu_rec/final.gds"

# The ECO removes hold buffers from release 1.1's database and routes the joined nets again. The
# removed buffers are the hold repairs' own (named hold*, listed in
# build/8533/build/scu_rec/removed_cells.txt). The cells that Functional ECO 1's repair stages add
# (named eco1_*) change no start cell and need no entry; every start cell that stays keeps its
# place and master footprint.
[frozen]
start = "build/8533/build/scu_vt/final.odb"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["hold*"]
reason = "Hold buffer recovery: the hold buffers whose removal leaves 5 ps of hold at FF in every mode are removed"
