Verification plan
=================

The block is verified against the Python reference model in model/, which follows the specification bit for bit. The model's unit parts (match.py, fit.py, warp.py) follow the units' sections, and block.py adds the streams' framing, the pairing of tiles, the sequence numbers, the resets and the registers. model/cases.py writes the bench's vectors into tests/cases/bench/ from fixed seeds, and a test checks that it regenerates them byte for byte.

Top-level bench
---------------

The bench in tb/ drives both input streams, both output handshakes and the AXI4-Lite port, and checks every warped pixel and record word against the vectors, the register values against the interface specification, and the stream and AXI rules. It also checks that the ready and valid outputs are low in reset, never unknown after it, and change only at clock edges. Every run starts from both resets at their minimum lengths, has a watchdog and prints ``FIGURE fit_cycles`` with its worst fit latency, read from LAST_FIT_CYCLES.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - test=workload
     - Four pairs with streams never stalling and outputs always ready. Prints ``FIGURE tile_cycles``, the steady-state period between the last record words of consecutive pairs, and gives the activity for power.
   * - test=stalls, seeds 1 and 2
     - Random gaps and backpressure on all four streams, with register polling during tiles.
   * - test=registers
     - The register map, byte strobes, read-only and unmapped writes, a read and a write of one register in the same cycle, held responses, a configuration written during a pair (applies to the next), ENABLE cleared during a pair, write-1-to-clear flags.
   * - test=dr1
     - Identical tiles (every confident block an inlier) and a featureless tile (zero motion, inlier count 0, both fit flags), with records taken at both clock phases (DR-1, DR-4).
   * - test=framing
     - Early and late tlast on each stream and a one-beat pair: each bad pair is dropped and counted, and the later pairs are correct (R2-1).
   * - test=core_reset
     - rst_n alone during the reference load, the matching and the warp, with register accesses during the reset, then both sources restarting at the same pair (R2-1, DR-6).
   * - test=axi_reset
     - axi_rst_n alone at idle and in mid-traffic: the pair finishes on its latched configuration and no new pair starts until ENABLE is written; accesses in the first cycle after the reset (R2-3).
   * - test=both_resets
     - Both resets at their minimum lengths in three orders and phases.
   * - test=far_motion
     - Two pairs back to back whose block minima lie at dx +4 and +5, dx -6 and -7, and dy +7, so that the minimum tree's tie order, the SAD capture of the outer columns and the test rows of the outer dy are all exercised.
   * - test=crossing
     - Drops at both clk phases of axi_clk, a clear swept over the edge that sets a flag (the set wins), and each reset swept cycle by cycle around a drop (DR-4, DR-6).

The bench runs in Verilator as sign-off runs it, and in the four-state simulator. Sign-off also runs it from random two-state starts on the netlists.

Unit benches
------------

Each unit has a bench in tests/unit/ that compares it with the model on its own vectors, run with ``make -f tests/unit/UNIT/Makefile`` or all together with ``make unit``. They run in the four-state simulator with seed 1, and every register starts unknown. tools/README.rst names the simulator and gives their run times.

- match: five cases at 17 and at 4 columns, with strip buffers that arrive late and are overwritten after release, and aborts swept over a pass (DR-2).
- fit: 38 directed and 320 random fits, with aborts. Fails if a fit takes more than 900 cycles (DR-5).
- warp: identity, shifts, rotation, random affine, extreme parameters, reset and random backpressure on both outputs.
- core: every register, the stores' framing and drops, and the reset entry of the whole block (ports low in the first cycle of reset, a transfer in the first cycle after it).

ECO revisions
-------------

Each revision's bench is the base bench with its patch (eco/eco1/bench.patch, then eco/eco2/bench.patch), run on the patched copy that make builds. The copy's own generators write its vectors again from the revision's model, so the expected pixels and flags follow the revision's rule, and the bench reads them through ``+vectors``. Sign-off runs the bench of each variant from that revision's design.json.

- eco1: the pixels come from the model's half-up finish. A twelfth case, rounding_edges, lands the fit on a half-pixel phase over a band of rows, so that its outputs fall on exact halves, on 254.5 and 255.5 and within 1/16 on each side, below 0 and up to 286.9. The generator fails if a class of edge is missing. The case runs in far_motion. The warp unit bench gets a rounding tile with two cases, and a model test checks 18 edge sums against exact fractions. On the base RTL the eco1 bench fails on 8,090 pixels of one case.
- eco2: three fits end passes with exactly 16 blocks of nonzero weight, exactly 15 in pass 5 alone, and 15 in pass 4 before recovering. The featureless case ends the fit early on a zero weight sum. The run low_weight checks read and write-1 clear, a clear on each axi_clk edge around the set, each reset alone with the flag set and an access in the first cycle after it, the pass-end event at both axi_clk phases, and the core entering reset from two cycles before to two after a pass end. The other runs expect bit 4 from the model but accept either value while a low-weight pair is in flight or a reset or clear met one. low_weight fails on the eco1 RTL, on a threshold of 17, without the hold flop and with a clear that wins.

- eco3: the bench reads ID 0x43524702 and otherwise runs eco2's. eco3's bench patch adds the unit bench ``record_events_tb`` (tests/unit/core), which runs the whole block through a record and a drop that meet at the register file and through records held part-way. A good pair is followed by a drop whose reference tile ends on beat k, for k from 10 to 20 at full rate (the events meet at k = 15). With a 16-beat reference tile, the good pair's last record word is then released from 8 cycles before to 24 cycles after the drop's last tlast, at both axi_clk phases, and the same sweep runs with an aborted fit ahead of a drop with a bad test tile alone. Each step expects exactly the union of the two events' flags in FLAGS and one count in each of TILE_COUNT and DROP_COUNT. Records held after each of words 0 to 6 expect two equal TILE_COUNT reads around reads of every LAST register, all of them the record before. On eco2's sources, without the mends, it fails 37 of its 3,584 checks (run r37).
- eco4: the bench reads ID 0x43524703, and the low-weight cases end passes with exactly 12 and 11 blocks, with 16 and 15, and with 11 in pass 5 alone, so that the threshold of 12 is seen on both sides.

``make eco1_tests`` to ``make eco4_tests`` run the model tests and the warp unit bench inside each copy, and for eco3 and eco4 the bench ``record_events_tb`` too. The project's own checks run on each revision's layout with its patched RTL, the scan shift on the new chain lengths among them.

Speed grade
-----------

The grade runs eco2's bench on eco2's sources, with ``+period_ns=7.0`` added to every run, so the clocks of the bench run at the grade's periods. The cycle counts do not change with the period, and the bench's waits are counted in cycles. The unit benches and model tests are eco2's. The project's own checks run on the grade's layout, without the DR-8 slack floor, since the grade has no ECO room to hold, and with the clock check held to eco2's insertion and to an SRAM lead of 0.7 to 1.0 ns (DR-10).

Model tests
-----------

``python3 -m pytest model`` runs the model's own tests, among them the matching at every column count from 4 to 17 on minima at pass boundaries (DR-2), the fit's DR-1 and blank-block rules (R2-2) and the warp's coefficient table and variants.

Sign-off and own scripts
------------------------

Sign-off runs the bench on the RTL and on the netlists, coverage and mutants, equivalence, crossings, timing, layout and decks. The project's own scripts cover a scan shift through every chain, a four-state reset simulation in which no control output is unknown after reset, the DR-8 slack floor and the cell density around the last filter stage, the DR-9 leaf fanouts and the clock figures that sign-off does not give.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutation check leaves three mutants that no test at the ports can tell from the design. We keep them listed here rather than change the design or the draw.

- The matching unit's clock gate held open outside reset as well. The gate only closes while the unit is idle, where every control flop holds a value that more clock edges keep, and the data registers are rewritten before use.
- match_peak's block_end without reset, and fit_mac's multiplied without reset. Each can differ only in the first cycle of a core reset, and every later use is preceded by a clear. A scratch bench with a core reset at every edge over a block end (61 resets) and over a whole fit (810 resets) did not separate them.
