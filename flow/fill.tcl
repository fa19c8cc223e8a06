source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]

# FILL
# Plain fill cells only: the kit's decap cells break the Metal1 rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
check_supplies

# FINAL DATABASE
# The layout is written before any extraction, which drops the router's
# patches. The netlist leaves out the fill cells, which have no function.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
