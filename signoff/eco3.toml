design = "$build/eco3/design.json"

[files]
synth = "$build/eco3/synth.v"
def = "$build/eco3/final.def"
gds = "$build/eco3/final.gds"

# FROZEN
# The stepping starts from eco2's routed layout. Pins, outline, the clock
# tree and the TopMetal1 grid stay as they were.
[frozen]
start = "$build/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the spares, the revision code and its read logic add no flop, so no leaf or wire of the clock tree changes"

# STEPPING TARGETS
# eco3 is an all-layer stepping, outside the two ECOs whose size the
# specification bounds at 150 cells. Its bound is the plan's spare count
# (98 modules of 13 cells, 1,274), the 16 tie cells of the revision code and
# the read logic of its eight bits, at most 12 cells a bit.
[[goal]]
figure = "cells_added"
max = 1386

# At most 1% of the start database's 114,462 instances, fill left out.
[[goal]]
figure = "cells_moved"
max = 1144
