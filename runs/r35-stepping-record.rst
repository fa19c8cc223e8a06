r35 The stepping's figures recorded
===================================

r34 failed the record check alone, because runs/signoff.csv held no row for eco3 or eco4. This run writes the rows. A recording run must be one of its own, so sign-off ran with ``--record --only bench,size,placement,routing,power,slack,constrained,exceptions`` (the checks that give the 15 main figures) on the layouts of commit 4464828, each variant from a checkout of its own on the same build and 4 cores, side by side. The two files' new rows were merged into runs/signoff.csv, 15 for each variant, every one of them as the command wrote it.

.. code-block:: text

   eco3: N/A   record       15 figures were written to runs/signoff.csv, not compared
         figures: bench_tile_cycles=36646 bench_fit_cycles=683 synth_cells=1.003e+05 cell_area_um2=2.0757e+06 wire_length_um=6.9398e+06 power_mw=123.24 setup_slack_ns=0.88802 hold_slack_ns=0.061786 timed_endpoints=93093
         SIGNOFF PARTIAL cherkasy_reg-eco3 (not signed off): 8 passed; not applicable: record
   eco4: N/A   record       15 figures were written to runs/signoff.csv, not compared
         figures: bench_tile_cycles=36646 bench_fit_cycles=683 synth_cells=1.0029e+05 cell_area_um2=2.0757e+06 wire_length_um=6.9403e+06 power_mw=123.24 setup_slack_ns=0.88802 hold_slack_ns=0.061786 timed_endpoints=93093
         SIGNOFF PARTIAL cherkasy_reg-eco4 (not signed off): 8 passed; not applicable: record

The figures equal r34's. The runs took about 21 minutes each. A release run of eco3 and eco4 with these rows has not been made yet, so neither revision is signed off.
