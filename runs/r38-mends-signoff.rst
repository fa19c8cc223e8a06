r38 Sign-off of eco3 and eco4 after the register mends
======================================================

Sign-off ran with ``--release`` on the layouts of commit 9382b70 (r37), eco3 and eco4 side by side on 4 cores each, with runs/signoff.csv still holding r35's rows.

.. code-block:: text

   eco3: PASS  frozen       8 of 8 items passed
         PASS  goals        6 of 6 items passed
         PASS  mutants      2 of 2 items passed
         FAIL  record       16 of 17 items passed
               fail wire_length_um: 7.145e+06, recorded as 6.9398e+06 (within 1.39e+05)
         SIGNOFF FAIL cherkasy_reg-eco3 (not signed off): 30 passed; failed: record
         wall_seconds 2306   peak_rss_gb 20.9
   eco4: PASS  frozen       8 of 8 items passed
         PASS  goals        5 of 5 items passed
         FAIL  record       16 of 17 items passed
               fail wire_length_um: 7.1452e+06, recorded as 6.9403e+06 (within 1.39e+05)
         SIGNOFF FAIL cherkasy_reg-eco4 (not signed off): 30 passed; failed: record
         wall_seconds 2306   peak_rss_gb 20.2

Every check passed on both but the record. The wire length grew by 3.0%, past the record's 2%, from the capture logic's branches of the warp's 199 parameter bits and the resizer's buffers on them (r37). The other figures stayed within the bar: setup +0.888 ns and hold +0.062 ns as eco2, cell area 2,075,720 um2, power 123.13 mW, synthesized cells 100,450 on eco3. The rtl check rests 714 of its 56,478 compare points on random cycles, all in column 0's partial sums, and the three mutant survivors are eco2's. The figures were recorded again in r39.
