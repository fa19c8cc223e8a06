r31 The kit's extra DRC rules on the base, eco2 and the speed grade
====================================================================

The release bars leave the kit's extra DRC rules out of a release of over 10,000 cells, so r30 signed off release 1.1 without them. r31 runs them with ``make signoff_extra_rules_NAME SIGNOFF_CORES=3`` of commit 78ecbd3 (3 cores are now the targets' default), which is ``signoff run ... --only drc -j 3`` on one level under scripts/peak_memory.py, on the layouts that a checkout of commit 78ecbd3 builds. Those are the released layouts: ``make compare_release`` against r22's build gave the base's, eco1's and eco2's netlists and final DEF files equal byte for byte, and their GDS files equal but for the dates of the library and its cells (12 passed, 0 failed). scripts/compare_builds.py against r30's build gave the same for the grade (4 passed, 0 failed).

With the extra rules, sign-off runs 862 of the deck's rules, against 590 with the release bars. The deck runs as nine single-core jobs: the main rules in three (wells, front end, back end) and the extra rules in six.

Base and eco2
-------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12776 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL cherkasy_reg-base (not signed off): 1 passed; not run: ...

   PASS  drc          3 of 3 items passed, 12628 s
   SIGNOFF PARTIAL cherkasy_reg-eco2 (not signed off): 1 passed; not run: ...

The items are gds/wires (0 shapes of the database missing from the GDS), gds/cells (0 cells differ) and deck (862 rules, no marker). The run is PARTIAL because --only leaves the other checks out; r30 judged those on the same layouts.

.. list-table:: Wall time of each job on the base (eco2's differ by under 2 minutes)
   :header-rows: 1

   * - Job
     - Wall time
   * - Extra rules, job 0
     - 12,236 s
   * - Extra rules, jobs 1 to 5
     - 1,315, 2,552, 2,410, 7,160 and 1,658 s
   * - Main rules: wells, front end, back end
     - 725, 1,185 and 2,239 s

Job 0 sets the run's length: 3 h 24 min here, beside the other runs, as in r23, where the kernel ended it at that age. Each whole run took 12,783 s (base) and 12,634 s (eco2) and peaked at 16.2 GB of resident memory, summed over its processes. Sign-off's own process held about 3.3 GB throughout, and the deck jobs peaked at about 4.8 GB (job 0), 4.5 GB (job 5) and 3.4 to 3.5 GB (jobs 3 and 4), read from samples of the process table.

Memory and the schedule
-----------------------

The four levels started together at 09:47 with three cores each. From the jobs' sizes, four runs would have needed about 54 GB of the machine's 47 GB, so eco1's run, which had the lowest claim (r23 had judged all but its job 0), was ended by hand after 13 minutes. The three others then held the machine with 2.2 GB to spare at the lowest sample (at 10:22, while the steps of a CI run also ran), and at 11:06, when each run's job 3 grew beside its jobs 0 and 4, a guard that read the free memory every 5 s ended the grade's run below 2 GB, before the kernel had to choose. The base and eco2 then ran on beside the grade's second run and a CI run, with at least 7.2 GB to spare at every sample.

So two runs of the extra rules fit side by side at three cores each, and three do not.

The speed grade
---------------

The grade's run started again at 11:56 (its deck at 12:07) beside the base and eco2, with a raised OOM score, so that the kernel would choose it first, and a guard of its own.

The main rules (wells, front end and back end in 578, 1,018 and 2,005 s) and extra jobs 1 to 5 (1,366, 2,545, 2,103, 6,741 and 1,381 s) found no marker, and neither did job 0, after 11,428 s. The run took 12,081 s and peaked at 16.3 GB.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12074 s
   SIGNOFF PARTIAL cherkasy_reg_143 (not signed off): 1 passed; not run: ...

So the grade's extra rules are judged, with no marker.

eco1
----

eco1's extra rules stay as r23 left them: the main rules and extra jobs 1 to 5 found no marker on its release layout, and job 0 has not finished on it.

r32 then ran eco1's extra rules alone, and they found no marker.
