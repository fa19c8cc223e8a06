r40 Release runs of eco3 and eco4 after the register mends
==========================================================

With r39's rows in runs/signoff.csv (commit fce7ae4), sign-off ran with ``--release`` on the layouts of commit 9382b70, eco3 and eco4 side by side on 4 cores each and nothing else beside them.

.. code-block:: text

   eco3: PASS  frozen       8 of 8 items passed
               note: clock_tree: frozen.except allows 43 changes
         PASS  goals        6 of 6 items passed (cells_added 2158, at most 2276; cells_moved 0, at most 1144)
         PASS  lvs          10 of 10 items passed
         PASS  drc          3 of 3 items passed
         PASS  coverage     3 of 3 items passed (lines 98.378 %, branches 96.019 %)
         PASS  mutants      2 of 2 items passed (29 of 30, 18 of 20)
         PASS  record       17 of 17 items passed
         SIGNOFF PASS cherkasy_reg-eco3: 31 passed; not applicable: rebuilt, levels, faults
         wall_seconds 2233   peak_rss_gb 21.4
   eco4: PASS  frozen       8 of 8 items passed (base_layers 0 changes)
         PASS  goals        5 of 5 items passed (cells_added 0, at most 0)
         PASS  lvs          10 of 10 items passed
         PASS  drc          3 of 3 items passed
         PASS  coverage     3 of 3 items passed (lines 98.23 %, branches 95.701 %)
         PASS  mutants      2 of 2 items passed (29 of 30, 18 of 20)
         PASS  record       17 of 17 items passed
         SIGNOFF PASS cherkasy_reg-eco4: 31 passed; not applicable: rebuilt, levels, faults
         wall_seconds 2179   peak_rss_gb 20.2

Both revisions are signed off with the release bars on the layouts with the register mends. Setup is +0.888 ns in func at the slow corner on both (eco2's worst path, column 0's partial sums), hold +0.189 ns at slow and +0.062 ns at fast, and power 123.13 mW on the workload. The three mutant survivors are eco2's. The rtl check rests 1,676 of its 56,478 compare points on random cycles on eco3 (714 in r38) and 719 on eco4, all in column 0's partial sums, where the flow's equivalence stage gives a full proof. eco4's frozen check counts 1 cell removed while base_layers passes, as in r36.

The project's own checks pass on both layouts: scan 43, four-state reset 16 and 16, DR-8 18, DR-9 48, clocks 14 and clock tables 6 items, with the hand-off views of ``make handoff_eco3 handoff_eco4``. The kit's extra DRC rules were not run on these layouts.
