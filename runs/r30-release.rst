r30 Release 1.1: sign-off of the four levels on a clean checkout
================================================================

r30 is ``make signoff THREADS=8`` on a clean checkout of commit e0af44e, with an empty build folder. It rebuilt the base, eco1, eco2 and the speed grade to GDS and their hand-off views, ran the sign-off command with the release bars on each (base and eco1 side by side, then eco2 and the grade), and the project's own checks and clock tables on each layout. It took 11,896 s (3 h 18 min) and ended with exit 0. A CI run on a clean checkout of commit 25d2faf and, until its end, the extra-rules run r23 ran beside it.

.. code-block:: text

   SIGNOFF PASS cherkasy_reg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cherkasy_reg-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cherkasy_reg-eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cherkasy_reg_143: 31 passed; not applicable: rebuilt, levels, faults

Each run's drc notes that the kit's extra rules were not run, since the release bars leave them out of a release of over 10,000 cells, and that density was not checked.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time on 4 cores
     - Peak resident memory, summed over the run's processes
   * - base
     - 4,790 s
     - 20.0 GB
   * - eco1
     - 4,989 s
     - 23.7 GB
   * - eco2
     - 4,664 s
     - 20.7 GB
   * - cherkasy_reg_143
     - 4,551 s
     - 25.0 GB

The sum counts shared pages in each process that maps them, so it is an upper bound. Two runs side by side held the machine's 47 GB with about 6 to 15 GB left beside the CI run, and the kernel ended r23's last job at the peak.

The 1.0 revisions
-----------------

``make compare_release`` against r22's build (commit 327eaec) gives:

.. code-block:: text

   PASS synth.v: equal byte for byte
   PASS final.v: equal byte for byte
   PASS final.def: equal byte for byte
   PASS final.gds: equal but for the dates of the library and its cells
   ...
   12 passed, 0 failed

So the flow changes of this release (the period from CLK_PERIOD_NS, the tree and pin settings with defaults, tb/pending and the comment in flow/place.tcl) leave the three 1.0 layouts as released, and their figures and record checks equal r22's: setup +0.888 ns, hold +0.189 and +0.062 ns, 123.2 mW, 0.063%, coverage 97.5/94.0, 97.6/94.5 and 98.4/96.1%, mutants 29 of 30 and 18 of 20, cells added 41 and 40 with none moved.

The speed grade
---------------

The grade built here equals r28's layout in the same way (netlists and DEF byte for byte, GDS but for its dates). Its run passed every check with the release bars: frozen 6 of 6 against eco2's layout, goals 4 of 4 (tile pair 36,646 cycles, fit 683 cycles, die area 5,118,540 um2), record 17 of 17 against r28's figures, DRC and LVS clean, coverage 98.4% of lines and 96.1% of branches, mutants 29 of 30 and 18 of 20, setup +0.339 ns, hold +0.060 ns at fast, 139.5 mW, 0.073% drop.

Own checks, all passed on each layout:

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - eco1
     - eco2
     - cherkasy_reg_143
   * - Scan shift
     - 43
     - 43
     - 43
     - 43
   * - Four-state reset, RTL and netlist
     - 16, 16
     - 16, 16
     - 16, 16
     - 16, 16
   * - DR-8 slack floor
     - 18
     - 18
     - 18
     - not run (no ECO room)
   * - Eco leaves (DR-9)
     - 48
     - 48
     - 48
     - 53
   * - Clock figures
     - 14
     - 14
     - 14
     - 18, with eco2's as reference
   * - Clock tables
     - 6
     - 6
     - 6
     - 6

Not run in r30: the kit's extra DRC rules and its density rules, on every level (see r23 for eco1's extra rules).
