eco: A of eco_bad_cell_2 would load the port net rec_tvalid
