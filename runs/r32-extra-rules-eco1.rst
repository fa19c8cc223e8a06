r32 The kit's extra DRC rules on eco1
=====================================

eco1 was the one level whose extra DRC rules had not finished. In r23 the kernel ended extra job 0 for lack of memory beside the release run, and in r31 eco1's run was ended by hand at the start, because four runs side by side would not have fitted. r32 runs ``make signoff_extra_rules_eco1`` of commit a5d5dc7 alone on the machine, with 3 cores.

The judged layout is eco1's release layout. The GDS and the final DEF have the same SHA-256 as the files that r31 compared with r22's build (``make compare_release``, netlists and DEF equal byte for byte, GDS equal but for its dates), and no build input has changed since.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12811 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL cherkasy_reg-eco1 (not signed off): 1 passed; not run: ...

The items are gds/wires (0 shapes of the database missing from the GDS), gds/cells (0 cells differ) and deck (862 rules, no marker). Each of the nine rule files has no marker. The run is PARTIAL because --only leaves the other checks out, which r30 judged on the same layout.

.. list-table:: Wall time of each job, from the first and last lines of its log
   :header-rows: 1

   * - Job
     - r32, eco1 alone
     - r31, base beside two runs
   * - Extra rules, job 0
     - 12,386 s
     - 12,236 s
   * - Extra rules, jobs 1 to 5
     - 1,447, 2,558, 2,174, 6,866 and 1,567 s
     - 1,315, 2,552, 2,410, 7,160 and 1,658 s
   * - Main rules: wells, front end, back end
     - 742, 1,272 and 1,101 s
     - 725, 1,185 and 2,239 s

The whole run took 12,819 s (3 h 34 min) and peaked at 16.2 GB of resident memory, summed over its processes, as the base and eco2 did in r31. Job 0 sets the run's length whether the run is alone or beside one other, so running alone gained no time, and two runs side by side stay the schedule of ``make signoff_extra_rules``.

With this run the extra rules are judged on every level that ships: the base, eco1, eco2 and the grade each have 862 rules with no marker on their release layouts (r31 and r32).
