net u_warp_engine.u_filter.vertical_byte\[0\]
