r36 Release runs of eco3 and eco4 after the record
==================================================

With r35's rows in runs/signoff.csv (commit 3a578fd), sign-off ran with ``--release`` on the layouts of commit 4464828, each variant from a checkout of its own at 3a578fd on the same build, 4 cores each.

eco3
----

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cherkasy_reg-eco3: 31 passed; not applicable: rebuilt, levels, faults
   wall_seconds 3901   peak_rss_gb 21.7

Every check of r34 passed again, now with the record, so eco3 is signed off with the release bars. The rtl check rests 1,677 of its 56,571 compare points on random cycles, as on eco2, and the three mutant survivors are eco2's.

eco4
----

The first release run of eco4 started beside eco3's and beside a CI run on a clean checkout. At 892 s the kernel ended its main process (12 GB resident) for lack of memory, with lock, design, antenna, crossings, equiv, coverage, grid and frozen (8 of 8) passed. CI itself passed. The run was started again at 01:53 beside eco3's alone. It passed every check, the record included:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  lvs          10 of 10 items passed, 2713 s
   PASS  drc          3 of 3 items passed, 3654 s
   PASS  mutants      2 of 2 items passed, 4074 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cherkasy_reg-eco4: 31 passed; not applicable: rebuilt, levels, faults
   wall_seconds 4098   peak_rss_gb 20.9

So both revisions of the stepping are signed off with the release bars. The kit's extra DRC rules and a ``make signoff`` of all six levels on a clean checkout were not run.
