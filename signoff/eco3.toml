design = "$build/eco3/design.json"

[files]
synth = "$build/eco3/synth.v"
def = "$build/eco3/final.def"
gds = "$build/eco3/final.gds"

# FROZEN
# The stepping starts from eco2's routed layout. Pins, outline, the clock
# tree and the TopMetal1 grid stay as they were, but for the flops of the
# register mends that leave and join the clock leaves.
[frozen]
start = "$build/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_tile_sequencer.watch_data*", "u_tile_sequencer.word_index*", "u_tile_sequencer.event_flags*", "u_tile_sequencer.watch_status*", "u_tile_sequencer.record_flags*", "u_tile_sequencer.drop_flags*"]
reason = "the register mends remove 37 flops (watch_data, word_index, event_flags) and add 6 (watch_status, record_flags, drop_flags), which join the leaves of their clock, each leaf that lost all its flops first; no buffer or wire of the tree is added or removed, and the spares and the revision code add no flop"

# STEPPING TARGETS
# eco3 is an all-layer stepping, outside the two ECOs whose size the
# specification bounds at 150 cells. Its bound is the plan's spare count
# (98 modules of 13 cells, 1,274), the 16 tie cells of the revision code,
# the read logic of its eight bits (at most 12 cells a bit, 96), and the
# register mends (6 new flops and at most 4 cells for each of the 221
# register bits whose data they rebuild, 890).
[[goal]]
figure = "cells_added"
max = 2276

# At most 1% of the start database's 114,462 instances, fill left out.
[[goal]]
figure = "cells_moved"
max = 1144
