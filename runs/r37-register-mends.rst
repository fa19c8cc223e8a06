r37 eco3 mends two faults of the core's register values
======================================================

Two faults of the base's register values were found on eco4 at 17 and at 4 columns. The base, eco1, eco2 and the speed grade keep them, and eco3 mends them, so eco4 has the mends too (doc/plan.rst, section Register mends of eco3). The layouts below are those of commit 9382b70 with the default 8 threads.

Faults
------

- One flag register, ``event_flags``, served the record and the drop. The record's trigger won a tie, so a drop in the same clk cycle stored nothing, and a drop one cycle later overwrote the record's bits while the record event still waited for its axi_clk edge. The register file then set both events' flags from that one pair of bits. At full rate the next pair's reference load starts 3 cycles after the warp's last bank read, while the previous record is still leaving, so a short reference tile that is badly framed brings its drop next to the record.
- Each LAST register took its own record word one cycle after that word's transfer, while TILE_COUNT counted the record only after word 7. With rec_tready low part-way, the LAST registers mixed two tiles behind two equal TILE_COUNT reads.

Mends
-----

``tile_sequencer`` now holds ``record_flags`` and ``drop_flags``, each set by its own trigger, and ``register_file`` applies each to its own event. The LAST registers take all of a record's values in the cycle after word 7 from the warp engine's copy of the tile (a0 to b2 and the inlier count). That copy is loaded at the warp's start and the next start waits until the record's last word has gone, so it still holds the tile at that edge. ``watch_data`` and ``word_index`` are no longer needed, and ``watch_status`` keeps rec_tdata bits 1:0 alone.

Bench
-----

eco3's bench patch adds ``record_events_tb``, a unit bench of the whole block, written from the interface specification by someone who did not write the mend. On eco2's sources, run in a copy with the bench and its Makefile line added, it fails:

.. code-block:: text

   ERROR at 1761068000: case 1 k=15: FLAGS after the record and the drop: got 0x0, expected 0x3
   ERROR at 15843532000: case 2 d=1 phase 1: FLAGS after the record and the drop: got 0xf, expected 0x3
   ERROR at 35684316000: case 3 d=1 phase 1: FLAGS after the record and the drop: got 0x1a, expected 0x1e
   ERROR at 45891660000: case 4 k=6: LAST register of word 6 during the hold: got 0x40, expected 0x0
   record_events_tb: 3584 checks, 37 errors
   UNIT FAIL

The 37 errors are case 1 at k = 15, the sweeps at d = 2 and 3 on one axi_clk phase and d = 1 and 2 on the other (4 in case 2 and 4 in case 3), and 28 LAST registers in case 4 (words 0 to k for every k from 0 to 6). At full rate only k = 15 brought the two events to one edge in this bench, where the record wins and FLAGS reads 0x00. The case where the drop's bits come one cycle before the shared edge (0x0F) shows in the sweep at d = 1. TILE_COUNT and DROP_COUNT counted right in every step. On eco3's and eco4's sources the bench passes, 3,584 checks in 25 s, and ``make eco3_tests eco4_tests`` runs it. The top-level bench, whose 12 runs are the most that sign-off takes, passes unchanged on both revisions.

The bench reads ``record_event`` and ``drop_event`` inside the block to count the steps where the two events met, and fails if a sweep never reaches a meeting. No other check reads inside the block.

Netlist patch and ECO stage
---------------------------

The first patch stopped, since it refused a layout register with no pair in the new netlist. The patch now deletes such a register with the logic behind it, and its scan successor takes its scan input, past a neighbour that is removed too. Three further stops followed, each mended in the stage.

- Chained removals bridged a successor to a net that the removal before it had taken away (``net u_tile_sequencer.watch_data[4] has 0 drivers``). The bridge now follows the chain back past every removed register.
- The capture enable reached 157 new pins, past one level of fanout buffers. Such a net now gets a second level.
- ``eco_leaf_89`` had driven the two ``event_flags`` flops alone, and ``clknet_leaf_34_clk`` and ``clknet_leaf_35_clk`` eight ``watch_data`` flops each, so all three were left without a load and sign-off's frozen check saw the two tree buffers as removed. A leaf that loses all its flops now takes a new flop of its tree first.

.. code-block:: text

   changed_pins 227    new_cells 771    new_registers 6    removed_registers 37    deleted_cells 713
   ECO clock u_tile_sequencer.drop_flags\[0\]$_DFFE_PP_ joins eco_leaf_net_89 (1 sinks now)
   ECO clock u_tile_sequencer.drop_flags\[1\]$_DFFE_PP_ joins clknet_leaf_35_clk (1 sinks now)
   ECO clock u_tile_sequencer.record_flags\[0\]$_DFFE_PP_ joins clknet_leaf_34_clk (1 sinks now)

With these the layout routed, but setup failed by 0.620 ns on seven LAST registers. The path ran from the core's reset synchronizer through eco2's reset buffers (4.887 ns) into the new enable and clear logic, whose synthesis buffers had been copied with no regard to place, and a NOR2 drove 0.107 pF into the flop's D with a slew of 1.39 ns. The stage now runs the resizer on the change, with every start cell and every net that no new cell touches held under dont_touch. With a margin of 0.1 ns it met every path (+0.625 ns), but the warp's coordinate paths from the parameter flops, which now also drive the capture logic 250 um west, lost about 0.55 ns against eco2 (pixel_y[32] +1.170 to +0.625 ns). With the margin at 1.0 ns, eco2's worst slack on the flow's extraction, the resizer also buffers those new branches, and eco3's worst slack is eco2's within 1 ps.

.. list-table::
   :header-rows: 1

   * - Flow's extraction
     - eco2
     - eco3, margin 0.1 ns
     - eco3, margin 1.0 ns
   * - Worst setup in func
     - +1.032 ns
     - +0.625 ns (pixel_y[32])
     - +1.031 ns (pixel_x[41])
   * - Worst setup in shift
     - +18.302 ns
     -
     - +18.300 ns
   * - Hold at slow and fast
     - +0.129 and +0.065 ns
     - +0.129 and +0.065 ns
     - +0.129 and +0.065 ns
   * - Cells added by the stage
     -
     - 925
     - 966
   * - Limit, router, antenna and unrouted counts
     - 0
     - 0
     - 0

The paths that the change touches, by endpoint group on the flow's extraction (``make endpoints`` on eco2's and eco3's layouts, setup at slow and hold at slow and fast):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - eco2 setup, hold
     - eco3 setup, hold
     - Largest setup loss at one endpoint
   * - Warp coordinates, pixel_x and pixel_y (82)
     - +1.078 ns, +0.656 and +0.241 ns
     - +1.031 ns, +0.665 and +0.244 ns
     - 0.223 ns
   * - LAST registers (215)
     - +3.048 ns, +0.643 and +0.236 ns
     - +1.682 ns, +0.872 and +0.325 ns
     - 2.452 ns
   * - Read data, s_axi_rdata (32)
     - +3.856 ns, +0.694 and +0.255 ns
     - +2.824 ns, +0.702 and +0.258 ns
     - 1.357 ns
   * - FLAGS (5)
     - +3.751 ns, +0.565 and +0.197 ns
     - +3.747 ns, +0.644 and +0.250 ns
     - 1.367 ns
   * - record_flags and drop_flags (4, new)
     -
     - +3.253 ns, +0.869 and +0.322 ns
     -

eco3's stage adds 966 cells: 771 of the patch (82 of them the revision code's read logic), 6 flops, 68 fanout buffers and 121 buffers of the resizer, and removes 713, moving none. With the spares and the revision code eco3 adds 2,256 cells to eco2, or 2,158 with the 98 antenna diodes left out as sign-off counts them, against the bound of 2,276. The mends' share, the stage's cells less the 89 that the read logic took in r33, is 877 cells against their 890. Both netlist stages of the equivalence prove eco3 equal to its patched RTL, the spare check passes 30 of 30 and the port buffers 284 of 284. eco1 and eco2, rebuilt with the changed patch and stage, equal the builds of commit 645466e byte for byte (synthesized and final netlists, final DEF, patch, chains and leaves).

Sign-off's frozen check, run alone on eco3, passes 8 of 8 with the 43 flops of the mends listed (``frozen.except allows 43 changes``).

eco4
----

eco4's patch on the new eco3 needs three new gates for the low-weight compare (an AOI21, an inverter and a NAND2B) and moves revision bit 0 in one connection. The mapping reused the deleted NAND2B in place and took an AOI21 103.5 um and an inverter 40.1 um away from module 02_01. The metal-only stage rerouted 9 nets and added, removed and moved no cell.

.. code-block:: text

   LAYER 8/0 Metal1: 3 shapes removed, 5 added
   LAYER 10/0 Metal2: 54 shapes removed, 56 added
   LAYER 30/0 Metal3: 49 shapes removed, 52 added
   LAYER 50/0 Metal4: 34 shapes removed, 43 added
   LAYER 67/0 Metal5: 12 shapes removed, 30 added
   layers_changed 9

The nine layers are Metal1 to Metal5 and Via1 to Via4, and every cell instance is the same in both GDS files. Setup, hold and the limit counts are eco3's, equivalence passes on both stages, and the spare check passes 30 of 30.
