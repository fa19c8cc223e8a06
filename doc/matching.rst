Matching
========

The matching unit finds the displacement of each of the 64 test blocks of a tile. Block (bx, by) covers x = 16 bx to 16 bx + 15 and y = 16 by to 16 by + 15 and is compared with the reference at every offset dx, dy from -8 to 8 by the sum of absolute differences

``SAD(dx, dy) = sum over i, j in 0..15 of |T(16 bx + i, 16 by + j) - R(cx(16 bx + i + dx), cy(16 by + j + dy))|``

where cx and cy clamp a coordinate to 0..127. A SAD is at most 256 x 255 = 65,280, so it fits in 16 bits. The unit reports, for each block in the order n = 8 by + bx, the displacement u, v in 1/16 pixel and a confidence.

The unit has three parts. ``match_fetch`` reads the reference banks and the test strip buffers and broadcasts one reference row and one test row a cycle. ``MATCH_COLUMNS`` copies of ``match_column`` each accumulate the SAD of one offset. ``match_peak`` keeps the running minimum, refines it and sends the result. ``MATCH_COLUMNS`` is 17 as planned, and every value from 4 to 17 is accepted. Below, C stands for ``MATCH_COLUMNS`` and P = ceil(17 / C) for the number of passes, which is 1 at 17 columns, 2 at 9 to 16, 3 at 6 to 8, 4 at 5 and 5 at 4.

Schedule
--------

For each block, dy runs from -8 to 8. For each dy the columns make P passes, and in pass p column c works on dx = p C + c - 8. A slot with dx > 8, which only the last pass can have, is computed but ignored. In each pass the 16 rows j = 0 to 15 of the block follow one a cycle. So every row of 17 SADs is complete before the next dy starts, at every column count, and the peak search never needs a SAD of an earlier row except the one directly above.

We call the 16 cycles of a pass a period. A free-running 4-bit phase restarts at 0 in the cycle after ``match_start`` and counts every cycle, and every period starts at phase 0. Passes and blocks follow each other without a gap as long as the next test block is in its cache, so a block takes 17 x P x 16 cycles.

.. list-table::
   :header-rows: 1

   * - Columns
     - Passes
     - Cycles a block
     - Bank reads a tile
     - match_start to match_done
   * - 17
     - 1
     - 272
     - 17,408
     - 17,515
   * - 4
     - 5
     - 1,360
     - 87,040
     - 87,147

With both strips ready at ``match_start`` (cycle s), the first strip read is issued in s + 2 and the 64th in s + 65, and block 0 starts its first period in s + 81. The tile then takes 64 x 272 P + 107 cycles from ``match_start`` to ``match_done``. Of the 107, 81 pass before the first period, 12 from the end of the last period to its SADs, and 14 from those SADs to ``match_done``. Block results are 272 P cycles apart.

A block starts only at a period boundary and only once its 64 test words have been read. When a strip arrives late, matching pauses after the block in progress and resumes at the first period boundary after the last read of the waiting block, at most 81 cycles after ``strip_full`` rises.

Reference rows
--------------

Row j of the block at vertical offset dy is reference row y = cy(16 by + j + dy). The fetch reads it as part of a band of 4 rows, j = 4 m to 4 m + 3 (m = 0 to 3), and 32 pixels, x = 16 bx - 8 to 16 bx + 23 before clamping. A band is 8 words wide, four word pairs, and each pair of all four rows is one read of the eight banks. Read k of a period (k = 0 to 15) fetches pair q = k mod 4 of band m = k div 4, and the 16 reads of a period deliver the 16 rows of its pass. Every pass of a dy reads the same rows again.

For band top y0 = 16 by + 4 m + dy and pair q the read is formed as follows.

- Bank group g (banks 2 g and 2 g + 1) serves the band row yg in y0 to y0 + 3 with yg mod 4 = g. Its address is 16 r + w, with r = 0 if yg < 0, 31 if yg > 127, and yg div 4 otherwise.
- w = min(max(2 bx - 1 + q, 0), 15) is the pair's index in the row. Bank 2 g returns the pair's first word and bank 2 g + 1 its second.
- Band row t (t = 0 to 3) takes its pair from group cy(y0 + t) mod 4. Rows that clamp land on row 0 or 127, that is on group 0 or 3, and share the read that serves that row.
- For bx = 0 and q = 0 all eight pixels of the pair are byte 0 of the first word (pixel x = 0). For bx = 7 and q = 3 all eight are byte 3 of the second word (pixel x = 127).

The bank port has a latency of 3. Read k is issued (``bank_read`` high) in phase k + 1 of its period and returns in phase k + 4. Band row t shifts in one 64-bit pair a cycle through a register of t + 4 stages, so when row t is sent, in phase 8 + 4 m + t, its four pairs sit at stages t to t + 3 (pair q at stage t + 3 - q). This takes 1,408 flip-flops and no write enables.

Pass p uses the 32-pixel row from pixel p C on. The broadcast reference row has C + 15 pixels, pixel k holding R(cx(16 bx - 8 + p C + k), y) where p C + k <= 31 and 0 beyond, which only unused slots read. Column c takes pixels c to c + 15 of it.

Test block cache
----------------

The cache holds two test blocks in two rings of 16 rows of 128 bits, block n in ring n mod 2. Each ring rotates by one row every cycle, and the row that leaves its head in phase 8 + j is row j. That is the phase in which the reference row j leaves the assembler, so no row address is needed. A strip word is written into a row as the row passes from the head to the tail.

A block is loaded with 64 strip reads, one a cycle. Read c of block (bx, by), issued in phase f, has the address 32 ((f + 11) mod 16) + 4 bx + c div 16 in buffer by mod 2, which is pixel row (f + 11) mod 16 of the strip and word c div 16 of the block. Its word returns three cycles later, in the cycle in which that row leaves the head. Any 16 consecutive reads therefore write one word into each row, and a load may start at any phase.

The load of block n starts when all of the following hold:

- no load is in progress,
- block n - 1 has started matching (so block n - 2 has finished with ring n mod 2),
- ``strip_full[by mod 2]`` is high, where by is the block row of block n.

Once the 64th read of block (7, by) has been issued, ``strip_release[by mod 2]`` is pulsed in the next cycle. ``strip_full`` of that buffer must then be low by the next time it is checked, for strip by + 2, which is eight block loads later at the earliest, and must not rise again before the buffer holds the whole strip. At 17 columns the next block's load takes 64 of the 272 cycles of the current block.

SAD columns
-----------

The broadcast is registered at the centre of the block and again at the entrance to the east third, where the columns sit, together with ``row_first`` (row 0) and ``row_last`` (row 15). A column is three stages deep.

.. list-table::
   :header-rows: 1

   * - Stage
     - Contents
   * - 1
     - the 16 absolute differences ``|T - R|``, 8 bits each
   * - 2
     - four sums of four differences, 10 bits each
   * - 3
     - the 16-bit SAD, restarted by ``row_first`` and added to on every other row

``sad_valid`` is high in the one cycle in which the SAD holds the sum of all 16 rows. Row j of a period that starts in cycle T reaches the column inputs in T + j + 10, and the SAD of row 15 is valid in T + 28.

Peak search
-----------

The peak search writes the SADs of each pass into the row of 17 entries, entry p C + c from column c in pass p. After the last pass of a row it finds the row's minimum and merges it into the running minimum of the block. It keeps that row and the previous complete row and nothing else of the 17 x 17 surface.

The block's result is the minimum over all 289 offsets in the order

1. smaller SAD,
2. then smaller ``|dx| + |dy|``,
3. then smaller dy,
4. then smaller dx.

This is a total order, so the result does not depend on the column count. Within a row it reduces to SAD, then ``|dx|``, then dx. The row search is a tree of three cycles. Inside entries 0 to 7 an equal SAD goes to the higher index and inside entries 8 to 15 to the lower one, because that is the entry nearer dx = 0. The two halves are then compared by SAD and ``|dx|``, with the left half kept on a full tie, and entry 16 (dx = 8) loses every tie. Rows arrive in increasing dy, so the row's minimum replaces the running minimum only if its (SAD, ``|dx| + |dy|``) is strictly smaller. The first row of a block always replaces it.

When the row minimum at column k of row dy takes over, the search stores s(dx - 1) and s(dx + 1) from the current row and s(dy - 1) from the previous row, all at column k. When the running minimum came from the row directly above and is not replaced, the search stores s(dy + 1) from the current row at the minimum's column. After row dy = 8 the minimum and its four neighbours are final.

Refinement and confidence
-------------------------

Each axis is refined through the minimum s0 and its neighbours s(-1) and s(+1) on that axis. With a = s(-1) - s0 and b = s(+1) - s0, both at least 0 because s0 is the minimum, the curvature is D = a + b and

``offset = floor((16 (a - b) + D) / (2 D))`` in 1/16 pixel, and 0 when D = 0.

This is the vertex of the parabola, N / (2 D) pixels with N = a - b, rounded to the nearest 1/16 and up at a half. Because ``|a - b|`` <= D, the offset lies in -8 to 8. The hardware computes offset + 8 = floor((33 a + b) / (2 D)) with a restoring division of five steps, one a cycle. The numerator is at most 2,219,520 (22 bits) and the divisor at most 261,120 (18 bits).

A minimum on the edge of the window (dx = -8 or 8) gets no refinement on x, offset 0, and likewise for dy on y. The result is

- u = 16 dx + offset_x and v = 16 dy + offset_y, signed 9-bit, within -128 to 128,
- confidence = min(D_x, D_y), saturated to 65,535, and 0 when the minimum lies on the edge of either axis.

The search of a row ends 4 cycles after its SADs are valid. The refinement of the last row's minimum then takes 8 cycles, so ``block_valid`` follows the ``sad_valid`` of the block's last row by 13 cycles. The next block's first row is not searched before 16 cycles later, and the refinement holds its own copy of the minimum, so blocks overlap without stalling.

Interface
---------

``match_fetch`` uses the bank read port and the strip read port as the interface specification gives them. The signals inside the unit are these.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Description
   * - reference_row
     - 8 (C + 15)
     - match_fetch
     - match_column
     - Reference row of the pass window. Column c takes pixels c to c + 15.
   * - test_row
     - 128
     - match_fetch
     - match_column
     - Test row, pixel i in bits 8 i + 7 to 8 i
   * - row_first, row_last
     - 1 each
     - match_fetch
     - match_column
     - Row 0 and row 15 of a pass
   * - sad, sad_valid
     - 16, 1
     - match_column c
     - match_peak (column_sad bits 16 c + 15 to 16 c, column_valid bit c)
     - SAD of the column's offset, valid for one cycle after row 15
   * - match_abort
     - 1
     - sequencer
     - all three
     - Clears the unit's control state

``match_peak`` drives ``block_valid``, ``block_u``, ``block_v``, ``block_confidence``, ``match_done`` and ``match_busy``. ``match_done`` is pulsed in the cycle after the 64th ``block_valid``. ``match_busy`` is high from the cycle after ``match_start`` to the cycle of ``match_done`` included, and falls with the edge that ends it. Every flip-flop of the unit has reached its idle value by then, so the clock may stop from the next cycle on.

Abort and restart
-----------------

``match_abort`` clears every control flip-flop of the three parts at the edge that ends its cycle: the block counters, the schedule, the read requests, the strip releases, the ``row_last`` flags on their way to and through the columns, the search and the refinement. ``match_busy`` is low from the next cycle. No ``strip_release`` is pulsed for the strip in use, so the strip buffers must be set up again before the next ``match_start``. Read data still on their way back are ignored, and the rings and row registers keep data only, which the next tile overwrites before using it.

``match_start`` may only be given while ``match_busy`` is low. The unit is then idle, whether it came from reset, ``match_done`` or an abort, and the start sets block 0 as the next block to load and restarts the phase.
