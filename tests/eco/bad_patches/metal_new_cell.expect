eco: a metal-only change cannot add the cell eco_bad_cell_2
