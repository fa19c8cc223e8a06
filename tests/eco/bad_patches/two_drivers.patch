cell eco_bad_cell_1 sg13g2_inv_1 A u_warp_engine.u_filter.vertical_byte\[0\] Y u_warp_engine.u_filter.vertical_byte\[1\]
