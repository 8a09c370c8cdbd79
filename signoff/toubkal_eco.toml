include = ["signoff/toubkal_eco.limits.toml", "signoff/toubkal_project.toml"]
design = "$build/eco/source/design.json"

# The build folder can be named on the command line (-D build=...). make eco-source writes the patched copy of
# the RTL, testbench and reference model.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/toubkal/1_synth.v"
odb = "$build/eco/toubkal/7_final.odb"
gds = "$build/eco/toubkal/7_final.gds"

# METAL CHANGE
# Release 1.2 on the base's final database: only metal and vias change, below TopMetal1.
[frozen]
start = "$build/toubkal/7_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
# The change's eight flops and the spare buffers that clock them join the tree (names from
# build/eco/toubkal/reports/eco_spares.txt of the change's sixth build on the base of f346c9e)
except = [
  "spare_r6_c1_buf_0",
  "spare_r5_c4_buf_0",
  "spare_r5_c2_buf_0",
  "spare_r3_c4_buf_0",
  "spare_r6_c3_buf_0",
  "spare_r4_c3_buf_0",
  "spare_r3_c2_buf_0",
  "spare_r4_c2_buf_0",
  "spare_r5_c5_buf_0",
  "spare_r4_c3_dfrbp_0",
  "spare_r3_c3_dfrbp_0",
  "spare_r4_c2_dfrbp_0",
  "spare_r4_c4_dfrbp_0",
  "spare_r5_c3_dfrbp_0",
  "spare_r5_c2_dfrbp_0",
  "spare_r3_c4_dfrbp_0",
  "spare_r6_c3_dfrbp_0",
]
reason = "release 1.2 joins spare cells and routes the nets that the change touches again; the base layers and the grid's top layers stay the base's, and the new flops with their spare clock buffers join the clock tree"

# GOALS
# A metal-only change: no cell added, removed, moved or resized, and slack no more than 0.02 ns below the
# base's sign-off (setup +0.093 ns, hold +0.051 ns; runs/signoff.csv, name toubkal)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.073

[[goal]]
figure = "hold_slack_ns"
min = 0.031

# The change touches 337 nets (187 new, 68 that gain a pin, 82 that lose one; build/eco/toubkal/work/touched.txt
# of the change's sixth build); the held nets that the router needed room from come on top
[[goal]]
figure = "nets_rerouted"
max = 337
