source flow/setup.tcl
read_db $build/pdn.odb
read_mode func
set block [ord::get_db_block]

# FIRST PLACEMENT
# Wire length alone, to give the scan chains their order.
set density 0.62
with_density_limits { global_placement -density $density }

# Synthesis ties every flop without a reset to one net. Each tied pin gets a
# tie cell of its own next to it, which repair later shares between
# neighbours.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# SCAN CHAINS
source flow/scan_stitch.tcl
global_connect

# TIMED PLACEMENT
with_density_limits { global_placement -timing_driven -incremental -density $density }
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_supplies

write_db $build/place.odb
write_def $build/place.def
