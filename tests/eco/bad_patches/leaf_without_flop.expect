eco: the clock leaf eco_leaf_net_89 lost every flop, and no new flop of its tree takes it
