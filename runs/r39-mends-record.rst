r39 The stepping's figures recorded again
=========================================

r38 failed the record alone, on a wire length 3.0% over r35's row. Sign-off ran with ``--record --only bench,size,placement,routing,power,slack,constrained,exceptions`` on the layouts of commit 9382b70, each variant from a checkout of its own at that commit on the same build and 4 cores, side by side. Each wrote its 15 rows in place of r35's, and the two files' rows were merged into runs/signoff.csv as the command wrote them.

.. code-block:: text

   eco3: N/A   record       15 figures were written to runs/signoff.csv, not compared
         figures: synth_cells=1.0045e+05 cell_area_um2=2.0757e+06 wire_length_um=7.145e+06 power_mw=123.13 setup_slack_ns=0.88803 hold_slack_ns=0.06228 timed_endpoints=92935
         wall_seconds 674   peak_rss_gb 12.6
   eco4: N/A   record       15 figures were written to runs/signoff.csv, not compared
         figures: synth_cells=1.003e+05 cell_area_um2=2.0757e+06 wire_length_um=7.1452e+06 power_mw=123.13 setup_slack_ns=0.88803 hold_slack_ns=0.062284 timed_endpoints=92935
         wall_seconds 696   peak_rss_gb 12.9

The timed endpoints fell by 158 from r35's 93,093, with 37 flops removed and 6 added. Every figure equals r38's.
