r34 Sign-off of eco3 and eco4 with the release bars
===================================================

``make signoff_steppings`` judged eco3 and eco4 side by side with ``--release`` on the layouts of commit 4464828 (r33's, with the spare tie nets renamed), 4 cores each, followed by the project's own checks. Every check of both runs passed but one: the record check, because runs/signoff.csv held no row for either variant. A release run compares its figures with that row, and a recording run must be one of its own, so the verdict is SIGNOFF FAIL on both.

.. code-block:: text

   eco3: SIGNOFF FAIL cherkasy_reg-eco3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
         error run: runs/signoff.csv has no row for cherkasy_reg-eco3: run once with --record, and commit it
         wall_seconds 4231   peak_rss_gb 20.8
   eco4: SIGNOFF FAIL cherkasy_reg-eco4 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
         wall_seconds 4076   peak_rss_gb 25.5

The first attempt, on commit 599b59a, failed in the equivalence, rtl, structure, crossings, power and drop checks before any of them ran. Sign-off's netlist reader stopped on eco3's netlist, in which every spare tie cell and its net shared one name (``spare_00_00_tie_0``). The spare-insertion step now names the net ``spare_00_00_tie_0_net``, and the layouts were built again with the same figures as r33 (commit 4464828).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - eco3
     - eco4
   * - frozen (against eco2's, then eco3's final DEF)
     - 7 of 7; 1,281 cells added (antenna diodes left out), 74 removed, 0 resized, 0 moved, 916 nets rerouted
     - 8 of 8 with base_layers; 0 added, 1 removed, 0 resized, 0 moved, 20 nets rerouted
   * - Goals
     - cells_added 1,281 of at most 1,386, cells_moved 0 of at most 1,144
     - cells_added 0 of at most 0
   * - equiv and rtl
     - 6 of 6 and 7 of 7; rtl rests 1,677 of 56,571 points on random cycles
     - 6 of 6 and 7 of 7
   * - bench
     - 16 of 16, 36,646 tile cycles, fit 683
     - 16 of 16, 36,646, 683
   * - Setup at slow, hold at slow and fast, func
     - +0.888 ns, +0.189 ns, +0.062 ns
     - +0.888 ns, +0.189 ns, +0.062 ns
   * - electrical, slack, corners
     - 19 of 19, 36 of 36, 12 of 12
     - 19 of 19, 36 of 36, 12 of 12
   * - drc, lvs, antenna, routing
     - 3 of 3 (0 violations), 10 of 10, 1 of 1, 6 of 6
     - 3 of 3 (0 violations), 10 of 10, 1 of 1, 6 of 6
   * - Power and drop
     - 123.24 mW, 0.063%
     - 123.24 mW, 0.063%
   * - Coverage of lines and branches
     - 98.4% and 96.1%
     - 98.2% and 95.8%
   * - Mutants caught, all and control
     - 96.7% and 90.0%
     - 96.7% and 90.0%

The frozen check counts one cell removed in eco4 although base_layers, which holds every cell and its place, passes. We read it as the tie-low of revision pair 0, whose output the change leaves open, so that the netlist that sign-off reads from the DEF has the cell without a connection. This was not traced further.

The mutant survivors are those of eco2 (the core reset's stuck term in match_gate_open, block_end and multiplied without a reset).

Own checks
----------

The own checks passed on both layouts, with the same counts on each: scan shift through the 8 chains 43 of 43, four-state reset 16 of 16 on the patched RTL and 16 of 16 on the netlist, the DR-8 slack floor and ECO room 18 of 18, the DR-9 eco leaves 48 of 48, the clock figures 14 of 14 and the clock tables 6 of 6 (clk at 1.618 and 0.721 ns mean arrival at slow and fast, as eco2). The spare check and the layer comparison are r33's.

Next
----

A run with ``--record`` writes each variant's row, and a release run after it can then pass. r35 records the rows.
