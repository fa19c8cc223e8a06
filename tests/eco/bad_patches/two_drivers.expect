eco: net u_warp_engine.u_filter.vertical_byte\[1\] has 2 drivers after the patch
