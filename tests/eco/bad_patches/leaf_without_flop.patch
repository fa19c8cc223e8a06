connect u_fit_solver.fit_cycles\[0\]$_DFFE_PP_ SCD net19129
connect u_fit_solver.fit_cycles\[1\]$_DFFE_PP_ SCD u_fit_solver.fit_cycles\[0\]
connect _126404_ B1 _060769_
connect _126410_ B1 _060769_
connect _142496_ B _060769_
connect _126407_ B1 _060771_
connect _126413_ B1 _060771_
connect _142498_ B _060771_
delete u_tile_sequencer.event_flags\[0\]$_DFFE_PP_
delete u_tile_sequencer.event_flags\[1\]$_DFFE_PP_
