r03 First clock tree
====================

The first clock tree, built with the tree builder's defaults and the fanout limit of 8, ended at -1.32 ns of worst setup slack and -5.76 ns of TNS in func at the slow corner, and -1.23 ns of hold.

- The worst setup paths ran from rst_n into the first stage of the core reset synchronizer. The constraint bounds that wire at 4.0 ns with ``set_max_delay -ignore_clock_latency``, but the port's input delay was given against the mean clock arrival, which after the tree added about 2.2 ns at the port. The input delays of both resets are now given against the clock itself, so the bound covers the wire alone.
- The hold misses sat on the paths between the two domains. axi_clk has about 50 flops and clk about 18,000, so the stock tree delivered axi_clk 1.5 ns before clk and every crossing from clk into the register file failed hold by up to 0.88 ns. The clock tree stage now puts delay buffers at the root of axi_clk, sized on a trial global route, so that its mean insertion matches clk's at the crossing registers.

After both fixes the routed run r04 met setup with +1.063 ns and hold with +0.064 ns at slow and +0.029 ns at fast.
