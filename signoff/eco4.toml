design = "$build/eco4/design.json"

[files]
synth = "$build/eco4/synth.v"
def = "$build/eco4/final.def"
gds = "$build/eco4/final.gds"

# FROZEN
# A metal-only change on eco3's routed layout. Every cell, fill included,
# keeps its master and place, and pins, outline, the clock tree and the
# TopMetal1 grid stay as they were.
[frozen]
start = "$build/eco3/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "the change takes free spare cells of eco3 and moves connections on Metal1 to Metal5 and their vias alone"

# STEPPING TARGETS
[[goal]]
figure = "cells_added"
max = 0
