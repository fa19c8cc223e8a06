net eco_bad_net_1
cell eco_bad_cell_2 sg13g2_inv_1 A eco_bad_missing Y eco_bad_net_1
