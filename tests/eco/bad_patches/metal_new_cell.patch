net eco_bad_net_1
cell eco_bad_cell_2 sg13g2_inv_1 A u_warp_engine.u_filter.vertical_byte\[0\] Y eco_bad_net_1
