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
# The removed cells are release 1.0's gates and buffers of the old response path, which drive
# nothing after the patch; eco/patch_apply.tcl writes their names to build/scu_eco1/removed_cells.txt
# and this list was copied from there (116 names)
except = ["u_cfg.g_counter*", "u_cfg.count_event*", "eco1_*",
  "_29577_", "_29582_", "_29586_", "_29588_", "_29592_", "_29597_", "_29599_", "_29600_",
  "_29601_", "_29606_", "_29607_", "_29608_", "_29610_", "_29611_", "_29612_", "_29613_",
  "_29614_", "_29615_", "_29616_", "_29617_", "_29618_", "_29619_", "_29620_", "_29621_",
  "_29622_", "_29623_", "_29624_", "_29625_", "_29626_", "_29627_", "_29628_", "_29629_",
  "_29630_", "_29632_", "_29633_", "_29634_", "_29636_", "_29637_", "_29638_", "_29639_",
  "_29640_", "_29641_", "_29643_", "_29644_", "_29645_", "_29646_", "_29647_", "_29648_",
  "_29649_", "_29650_", "_29651_", "_29652_", "_29653_", "_29654_", "_29655_", "_29656_",
  "_29657_", "_29658_", "_29659_", "_29660_", "_29661_", "_29662_", "_29663_", "_29664_",
  "_29665_", "_29666_", "_29667_", "_29668_", "_29669_", "_29670_", "_29671_", "_29672_",
  "_29673_", "_29675_", "_29676_", "_29679_", "_29680_", "_29681_", "_29682_", "_29683_",
  "_29684_", "_29685_", "_29686_", "_29687_", "_29688_", "_29689_", "_29690_", "_29691_",
  "_29692_", "_29693_", "_29694_", "_29695_", "_29696_", "_29697_", "_29698_", "_29700_",
  "_29701_", "_29702_", "_29703_", "_29704_", "_29705_", "_29706_", "_29707_", "_29708_",
  "_29709_", "_29710_", "_29711_", "_29712_", "_29713_", "_29728_", "_29729_", "_29730_",
  "place10262", "place10263", "place10264", "place8490",
]
reason = "Functional ECO 1: the counters' new flops, clock gates and their buffers, the patch's logic, the scan_en branches and the repair's buffers are new, and the old response multiplexer is removed"
