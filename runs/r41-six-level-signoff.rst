r41 make signoff of all six levels on a clean checkout
======================================================

``make signoff`` ran on a clean clone of commit 89f9c96 with an empty build folder and an empty HOME. It built the base through GDS, eco1 to eco4, the speed grade and every level's hand-off views in about 19 minutes, then judged the six levels with the release bars in three pairs side by side, 4 cores each, and ran the project's own checks on every layout. It ended with exit 0 after 7,491 s (2 h 5 min).

.. code-block:: text

   SIGNOFF PASS cherkasy_reg-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   wall_seconds 1994  peak_rss_gb 20.0
   SIGNOFF PASS cherkasy_reg-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults           wall_seconds 2032  peak_rss_gb 25.2
   SIGNOFF PASS cherkasy_reg-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults           wall_seconds 2078  peak_rss_gb 18.9
   SIGNOFF PASS cherkasy_reg_143: 30 passed; not applicable: lock, rebuilt, levels, faults            wall_seconds 1997  peak_rss_gb 22.7
   SIGNOFF PASS cherkasy_reg-eco3: 30 passed; not applicable: lock, rebuilt, levels, faults           wall_seconds 2254  peak_rss_gb 21.3
   SIGNOFF PASS cherkasy_reg-eco4: 30 passed; not applicable: lock, rebuilt, levels, faults           wall_seconds 2220  peak_rss_gb 22.9

The lock check had nothing to compare in the clone, which has no locked folder beside it, so each level has one check fewer than in r30, r36 and r40, where the lock passed. Every other check passed at every level, the record included. The own checks passed on all six layouts: scan 43, four-state reset 16 and 16, DR-8 18 (the grade leaves it out), DR-9 48 (53 on the grade), clocks 14 (18 on the grade), clock tables 6, port buffers 284, the floorplan check 82 on the base and 93 on the grade, and the spare check 30 on eco3 and eco4.

The clone's synthesized and final netlists and final DEF of the base and eco1 to eco4 equal, byte for byte, those of the build that r37 to r40 judged, and the grade's equal CI's build of commit c5c8bd1. The largest peak of a pair was 25.2 GB beside 20.0 GB, within the machine's 47 GB, so the target needs no split. The kit's extra DRC rules are not part of this target and were not run.
