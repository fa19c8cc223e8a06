eco: no master sg13g2_nothing_1
