Cherkasy-REG plan
=================

Cherkasy-REG aligns the reference die's tile to the test die's tile ahead of the defect comparator. It measures the motion of each of the 64 test blocks by block matching, fits a six-parameter affine to those motions with five Tukey reweighting passes, and resamples the reference tile through the fit with a separable Keys bicubic filter. The chip carries four instances, one per sensor channel group, so the block is closed once and placed four times.

The block is one flat level, ``cherkasy_reg``, in IHP SG13G2 at 125 MHz. What is seen at its ports and registers is in :doc:`interface`. The arithmetic of each unit is in :doc:`matching`, :doc:`fit` and :doc:`warp`, the sequencing and the register crossings in :doc:`sequencing`, the floorplan as built in :doc:`floorplan`, and the views and notes for chip integration in :doc:`integration`. This page holds the overall plan and derives its sizes and margins.

Data flow
---------

A tile pair passes through four phases, which share the reference banks and therefore run in order.

1. Reference load. The reference stream writes one 64-bit beat a cycle into the eight reference banks, 2,048 beats.
2. Matching. Each test block is compared with a window of +/-8 pixels in the reference by the sum of absolute differences. ``MATCH_COLUMNS`` columns work on horizontal offsets in parallel. The peak search refines each minimum to 1/16 pixel and takes a confidence from its curvature.
3. Fit. Six passes of weighted least squares over the 64 block results give the affine parameters.
4. Warp. Every output pixel is mapped through the fit, its 4 x 4 neighbourhood is read from the banks in one cycle, and the filter produces one pixel a cycle. The record follows the last pixel.

The test stream fills two strip buffers of 16 rows. Strips 0 and 1 of the next tile load during the current fit and warp, and strip k + 2 loads as soon as matching has released strip k. The next reference load starts as soon as the warp has issued its last bank read.

Cycle budget
~~~~~~~~~~~~

A block takes 17 offsets in dy, times the passes over dx, times 16 rows, one row a cycle. With C columns the passes are ceil(17 / C).

.. list-table::
   :header-rows: 1

   * - Phase
     - 17 columns
     - 4 columns
   * - Reference load
     - 2,048
     - 2,048
   * - Matching, 64 blocks
     - 64 x 272 = 17,408, plus at most 1,000 of pipeline fill and peak refinement
     - 64 x 1,360 = 87,040, plus at most 1,500
   * - Fit, six passes
     - at most 900 (683 as built)
     - at most 900 (683 as built)
   * - Warp, 16,384 pixels and 8 record words
     - about 16,420
     - about 16,420
   * - Tile pair
     - about 37,800 against the specification's 40,000 (36,646 measured by the bench)
     - about 107,900 against 110,000

The reference load overlaps only the warp's pipeline drain and record, so the steady-state period is close to the sum of the four phases. The margin at 17 columns is about 2,200 cycles, or 5.5%, and most of it is the matching overhead allowance.

The test stream needs 4,096 cycles a tile at one beat every other cycle. Strip k + 2 has the time of about one block row of matching (8 x 272 = 2,176 cycles at 17 columns) to load its 512 cycles, so a source that keeps up never stalls matching.

The bench measures the period as ``FIGURE tile_cycles`` and every run reports its worst fit latency as ``FIGURE fit_cycles``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Planned cells at 17 columns
   * - Stream inputs and bank ports
     - ``reference_store``, ``test_store``
     - 6,000
   * - Reference row assembler and test block cache
     - ``match_fetch``
     - 9,000
   * - SAD columns
     - ``match_column`` (``MATCH_COLUMNS`` of them)
     - 17 x 2,600 = 44,000
   * - Minimum, refinement, confidence
     - ``match_peak``
     - 6,000
   * - Robust affine fit
     - ``fit_solver``
     - 20,000
   * - Coordinate generator, gather, filter, record
     - ``warp_engine``
     - 16,000
   * - AXI4-Lite slave, registers, tile sequencer
     - ``register_file``, ``tile_sequencer``
     - 4,000
   * - Total
     - ``cherkasy_reg``
     - about 105,000

``MATCH_COLUMNS`` is the sizing parameter, 17 planned and 4 to 17 accepted. The figures above are the plan's estimates. The trial synthesis counted 94,706 logic cells at 17 columns, fewer than 105,000, so the parameter stays at 17 (run r01). Synthesized alone, the matching unit takes about 45,000 cells, the fit about 32,000 and the warp about 18,000. The fit is larger than planned because its sweeps read four and two blocks a cycle, and it is faster than planned: 683 cycles against the plan's 835.

SRAMs, clock gates and reset synchronizers sit behind the wrappers ``sram_512x32``, ``clock_gate`` and ``reset_sync``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Source
   * - clk
     - func
     - 8.0 ns
     - port clk
   * - axi_clk
     - func
     - 16.0 ns
     - port axi_clk, clk divided by two in the chip's clock generator
   * - clk, axi_clk
     - shift
     - 40.0 ns
     - the 25 MHz scan clock on both ports

axi_clk rises with every other rising edge of clk, so every path between the two domains is a synchronous path with 8 ns of budget, timed by STA. There are no asynchronous clocks and no data synchronizers. Uncertainty is 240 ps for setup and 50 ps for hold in every mode, with 5% derates early and late on cells and nets. Setup is signed off at slow 1.08 V 125 C, hold at slow and fast.

- ``func`` holds test_mode and scan_en at 0.
- ``shift`` holds test_mode at 1 and the resets inactive, and leaves scan_en free with its 16 ns budget, so that the scan enable tree and both inputs of every scan flop are timed at 40 ns (DR-3).

Each reset passes a ``reset_sync`` on its own clock, which samples the port and so asserts and releases the domain's reset at a clock edge (DR-6). Two of its flops form the synchronizer and a third repeats the second one cycle later. Internal flops take the third flop's output (``rst_n``) on their asynchronous clear. Flops that drive an output port or are read by the other domain take the second flop's output (``sync_rst_n``) through D, so that reset assertion reaches the ports and the crossing only at a clock edge. Because ``sync_rst_n`` leads by one cycle, both kinds enter and leave reset at the same edge, the third rising edge after the port changes, and no port accepts a transfer while the logic behind it is in reset. In test_mode both outputs pass the port straight through.

Core events that the register file counts or flags are held for exactly two clk cycles, so exactly one axi_clk edge samples them (DR-4). No register write starts an action in the core: CONTROL and the configuration are levels that the core latches at the start of each pair, so a reset of either domain alone cannot start an action that nobody requested.

Clock gating
~~~~~~~~~~~~

The matching unit, the fit and the warp each run on their own gated clock from a ``clock_gate`` around sg13g2_slgcp_1, with scan_en on the test enable. The sequencer raises each enable one cycle before the unit's start and keeps it on while the unit is busy or in reset. The matching columns are most of the clocked flops and are idle for the half of each tile period that the fit and the warp take.

Memories
--------

Ten RM_IHPSG13_1P_512x32_c2_bm_bist macros (416.64 x 191.34 um) sit behind ``sram_512x32``, which ties off the BIST port, ties A_DLY to 1 and ties the bit mask high.

- Reference banks R0 to R7. Pixel (x, y) lies in word w = x div 4 of row y, in bank 2 (y mod 4) + (w mod 2), at address 16 (y div 4) + (w div 2), byte x mod 4. Any window of 4 rows by 8 pixels that starts on a word is one read of all eight banks, and so is any 4 x 4 neighbourhood.
- Test strips S0 and S1. Strip k of a tile goes to S(k mod 2), at address 32 (y mod 16) + (x div 4).

SRAM timing budget
~~~~~~~~~~~~~~~~~~

The slow corner Liberty of the macro gives a read access of 6.4 to 6.7 ns from A_CLK and an input hold of 0.85 to 0.91 ns on A_ADDR and A_DIN. We budget the read path as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.00
   * - Setup uncertainty
     - -0.24
   * - Read access, derated by 5% (6.7 x 1.05)
     - -7.04
   * - Capture flop setup
     - -0.30
   * - SRAM clock early against the capture flops
     - +0.50
   * - Left for the wire from A_DOUT to the capture flop
     - about 0.9

A_DOUT is therefore captured in flops against the macro's pin edge with no logic between, and the clock tree gives the SRAM clock pins a branch about 0.5 ns ahead of the flops around them. The same early clock helps the hold into the macro: a flop next to the macro gives about 0.35 ns from clock to output, against a hold of 0.91 ns plus 0.05 ns of uncertainty, so the early branch recovers 0.5 ns and delay cells at the pin edge make up the rest with 0.1 ns of margin (DR-7). The inputs' setup has several nanoseconds to spare, because addresses, data and controls come straight from flops next to the macro.

Floorplan
---------

The outline is a 4:1 rectangle with the long edges north and south, between the acquisition block and the defect comparator, sized at 55% starting utilization. We define starting utilization as the standard-cell area after scan insertion plus the SRAM area, over the core area, at the floorplan. At the plan's estimate of 2.2 mm2 of cells and 0.80 mm2 of SRAM the core is about 5.5 mm2, or about 4,700 x 1,170 um. The synthesized area set the real figure, 1.95 mm2 of cells after scan insertion, and the outline was fixed at RTL freeze (below and :doc:`floorplan`).

- The SRAMs sit in two rows against the north and south core edges, R0 R1, gap, R2 R3 S0 on the north in orientation R0 and R4 R5, gap, R6 R7 S1 on the south in MX, so that every macro's pins face the centre band. The gap of about 100 um carries the stream pins and vertical wiring and is kept free of cells.
- The centre band holds the bank flops, the row assembler, the test block cache and the warp engine, with the warp's output stage in the band just north of the south gap, which stays free of cells. The columns and the peak search fill the east third, next to S0, S1 and the test pins. The register file, the sequencer and the fit fill the west third, at the AXI pins.
- Signals use Metal1 to Metal5. The SRAMs block Metal1 and Metal3 and most of Metal2 and Metal4, while Metal5 is free over them. The bank buses leave each macro on its pin edge and run east-west inside the centre band. The band is about 750 um high, about 1,750 tracks on each of Metal3 and Metal5, against 256 bits of bank data, 384 bits of broadcast to the columns and the local wiring.
- Each bank bus is registered at the macro, again at the centre, and again at the entrance to the east third. The stream inputs and outputs are registered at their pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ref_*, tst_*, clk, rst_n
   * - South
     - wrp_*, rec_*
   * - West
     - s_axi_*, axi_clk, axi_rst_n, scan_*, test_mode
   * - East
     - none

Power grid
~~~~~~~~~~

The grid uses Metal1 followpins, TopMetal1 straps running north-south that carry the block's power pins, and Metal5 straps running east-west over the SRAM rows that reach the macros' Metal4 supply pins (VDD!, VDDARRAY!, VSS!). There are no Metal5 straps over the logic, so that Metal5 keeps its tracks for the east-west buses: a strap there failed the grid's channel check, and joining one to the rails took every vertical track of 8,833 global-route cells (trial r16). TopMetal2 is the chip's. The specification allows 3% of static drop on each rail for the block, and the chip's TopMetal2 grid above it has its own share, since the drops of the two levels add.

Clock tree
~~~~~~~~~~

clk enters at the north gap and axi_clk at the west edge. The trees respect the library's fanout limit of 8, gate each unit's clock through its ``clock_gate``, and give the SRAM clock pins their early branch. axi_clk's tree is balanced to clk's insertion delay at the crossing registers. In both trees the leaves around the register file and the fit's pass-end logic stop at 7 sinks, so that the second ECO's flops can join them without breaking the fanout limit (DR-9).

Scan
~~~~

Full scan in 8 chains of equal length, driven from scan_in[7:0] to scan_out[7:0] under scan_en. Flops are swapped for scan flops after the floorplan and the chains are stitched by location after a first global placement. The axi_clk flops form the head of one chain, followed by a lockup latch before its clk flops. No chain ends on a synchronizer's first stage. scan_en gets a buffer tree.

RTL freeze
----------

The RTL was frozen at commit 2b24576, the last change to rtl/, once the routed timing, the whole sign-off run r11 and the bench called for no further change to it. From freeze on, a change to rtl/ needs a reason from a report, a review or a failing test, given in its commit message, and the two ECOs change the frozen design only through patches in eco/.

The outline was fixed at freeze, from the synthesized netlist at 55% starting utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 4528.80 x 1130.22 um, 5,118,540 um2 (5.119 mm2), ratio 4.007
   * - Core
     - 4509.60 x 1107.54 um, 4,994,562 um2 (4.995 mm2), 293 rows of 9,395 sites
   * - Starting utilization
     - 55.00% (1,949,738 um2 of cells after the scan swap and 797,199 um2 of SRAM)

ECO provisions
--------------

- First ECO: round half-up and saturate at 255 in the warp's last filter stage. That stage closes in the base with at least 2 ns of setup slack at the slow corner, enough for a carry-in and a saturation multiplexer (DR-8), and its region keeps a placement density limit, so that up to 150 cells fit without moving more than 1% of the instances.
- Second ECO: a sticky status bit, set when a fit pass ends with fewer than 16 blocks of nonzero weight, read and cleared over AXI4-Lite in FLAGS bit 4, which the base reserves. The fit already counts each pass's blocks of nonzero weight. The ECO adds a comparator, a flop that holds the pass-end event for two clk cycles, the sticky flop on axi_clk, each on a clock leaf with a free slot, and the read and clear logic. Both flops join existing scan chains.
- Each ECO is a patch in eco/ applied by make to a copy of the RTL and a script on the routed base database. Macros, pins, power grid and clock tree stay frozen. The revisions are base, eco1 and eco2, variants of one sign-off configuration.


Speed grade 7.0 ns
------------------

cherkasy_reg_143 is a faster grade of the same block for the same slot in the chip. It has the function of eco2 (rounding half-up with saturation, and the sticky low-weight flag), the core clock at 7.0 ns (about 143 MHz) and axi_clk at 14.0 ns, divided from clk and synchronous to it as before. Its limits are the 125 MHz part's except for the periods, in the specification's limits for the grade.

- Sources. The grade is built from eco2's sources, the base RTL with both ECO patches, as a new implementation from synthesis. An RTL change for timing would be one more patch on top of eco2's, with the path from the grade's timing report that calls for it, so that the base RTL and the three 1.0 revisions rebuild unchanged. The bench is the released one, run at the grade's period.
- Port budgets. The neighbours' delays outside the block do not shrink with our clock, so every port keeps its budget in nanoseconds: 3.2 ns on the north edge, 3.6 ns on the south edge, 8.0 ns each way of axi_clk's 14.0 ns on the west edge, and 16 ns on the scan ports in shift at 25 MHz. Ports are registered at their pins, so 3.8, 3.4 and 6.0 ns are left inside the block (DR-11).
- Cycle budgets. The tile pair (40,000 cycles) and the fit (900 cycles) are counted in cycles, as for the 125 MHz part, and the RTL is the same, so the bench's counts are unchanged.
- Drop-in. The outline, the ten macros' origins and orientations, the pins and their order, and the TopMetal1 grid equal the 125 MHz part's. The grade's frozen table compares ports, pins, pin order, outline and the TopMetal1 and TopVia1 shapes with eco2's routed layout, and the floorplan check holds the macros to the base floorplan (DR-13).
- Constraints. The same SDC files serve both grades, with the period taken from CLK_PERIOD_NS. Scan shift keeps 40 ns.
- Size. The grade's synthesized and placed cell counts are compared with the 125 MHz part's 100,052 and 114,391, and growth of more than 5% is explained by the paths that caused it (DR-12).
- ECO provisions. The eco leaves of at most 7 sinks stay (DR-9). The first ECO's room is not needed, since its change is in the sources, but the floorplan keeps it, as the outline and the grid do.

SRAM read at 7.0 ns
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 7.00
   * - Setup uncertainty
     - -0.24
   * - Read access, derated by 5% (6.4 to 6.7, x 1.05)
     - -6.7 to -7.04
   * - Capture flop setup
     - -0.30
   * - Needed lead of the SRAM clock, before the wire to the capture flop
     - 0.3 to 0.6

With the wire from A_DOUT to its flop and the derate on the clock paths, the SRAM clock pins must lead their flops by about 0.7 to 1.0 ns at the slow corner, against 0.5 ns in the 125 MHz part. On the inputs only A_ADDR, A_DIN and A_BM have a negative setup. A_MEN, A_WEN and A_REN need up to 1.0 ns, which their flops next to the macro leave with about 4 ns to spare. The input hold of about 0.9 ns gains what the SRAM lead advances.

Clocking of the grade
~~~~~~~~~~~~~~~~~~~~~

The chip balances its clock tree to the block's insertion, so the registers' mean arrival of clk and axi_clk at slow and fast stays within 0.1 ns of the 125 MHz part's (DR-10). On eco2's release layout these are 1.618 and 0.721 ns for clk and 1.605 and 0.687 ns for axi_clk. A lead of 1.0 ns on the register tree, as the 125 MHz part builds its 0.5 ns, would instead delay every register by about 0.5 ns. The SRAM clock pins therefore get a tree of their own from the clk port: a root buffer on the port net drives a tree that the tree builder makes for the ten macros alone, which is then held, and the register tree is built beside it from the same port net.

- The register tree is shorter without the SRAMs. Delay stages beside its root, about 0.1 ns each at the slow corner, bring its mean arrival to the 125 MHz part's, measured on global routes.
- The SRAM tree is as short as the tree builder makes it. Stages ahead of its root set the SRAM lead on the registers' mean to 0.9 ns.
- axi_clk's tree is balanced to clk's insertion at the crossing registers, as in the 125 MHz part.

Stepping eco3 and eco4
----------------------

The released layouts hold no spare cells, so any change after tapeout needs a full mask set. ID also reads the same word in every released revision, so software cannot tell one from another. The next stepping of the 125 MHz part mends both with two revisions on top of eco2, built as ECOs on routed databases in the way eco1 and eco2 were. The released levels, their source lists and their build stamps stay as they are.

- eco3 is an all-layer stepping on eco2's routed database. It keeps eco2's function but for two mends of the core's register values (below), makes ID bits 7:0 a revision code, and adds the spare modules below. eco2's closure, clock tree, pins, macros and TopMetal1 grid carry over.
- eco4 is a metal-only change on eco3. It sets the next revision code and lowers the threshold of FLAGS bit 4 (the interface specification, section Identification, gives the codes and thresholds). Every cell, fill included, keeps its master and place, and only Metal1 to Metal5 and their vias change.
- Each RTL change is a patch in eco/ on the sources of the revision before it. eco3's patch adds a source file, so eco3 and eco4 each take their own source list for synthesis, equivalence, bench and sign-off (DR-18).

Revision code
~~~~~~~~~~~~~

The wrapper ``revision_code`` holds eight pairs of tie cells, an sg13g2_tiehi and an sg13g2_tielo for each bit, and each bit's net comes from one cell of its pair. A bit flips when its read input moves to the other cell of the pair, which changes Metal1, Metal2 and their vias alone. Left to itself the netlist patch would treat the tie outputs as constants, fold the bits that keep their value and drop the unused cell of each pair (DR-15). We therefore keep all 16 cells in the layout, each on a net of its own, and the netlist patch treats them as sources of their own, so the bits whose value does not change still get a read input from their pair.

Spare modules
~~~~~~~~~~~~~

The mix of a module follows the cells that the netlist patches of eco1 and eco2 added. Each ECO also added two flops.

.. list-table::
   :header-rows: 1

   * - Added gates
     - eco1
     - eco2
     - In each module
   * - AOI21, AOI22, AOI221
     - 8
     - 8
     - one sg13g2_a21oi_1
   * - Inverter
     - 4
     - 9
     - two sg13g2_inv_1
   * - NAND2, NAND2B
     - 8
     - 4
     - one sg13g2_nand2_1
   * - NOR2, NOR2B
     - 5
     - 4
     - one sg13g2_nor2_1
   * - XOR2
     - 6
     - 0
     - one sg13g2_xor2_1
   * - OAI21
     - 3
     - 1
     - one sg13g2_o21ai_1
   * - Buffer
     - 0
     - 3
     - one sg13g2_buf_2
   * - A21O, AND2, NAND3, NAND3B, NOR3, NOR4, OR2, XNOR2, tie-high
     - 4
     - 9
     - none, built from the gates above
   * - MUX2
     - 0
     - 0
     - one sg13g2_mux2_1
   * - Antenna diode
     - 0
     - 0
     - one sg13g2_antennanp

In eco2's netlist the _1 size is the most used of each of these gates, so the spares take it. The buffer, which the mapping takes where a net would pass the fanout limit, is sg13g2_buf_2. Neither ECO added a MUX2, but built from the other gates it takes three NAND2 and an inverter, more than a module holds, so each module has one. The buffer and the diode let a metal-only change do what the ECO stage would otherwise do with new cells (DR-14). Three sg13g2_tielo hold the module's 18 gate inputs, at most 8 each, which gives 13 cells a module. Spare outputs stay open.

The modules hold no flip-flop. We have not tried an unclocked, unchained spare flop through sign-off's equivalence, timing and scan checks, so we cannot show that those checks take it without an exception that hides a real endpoint. The modules are therefore combinational, and a later change that needs a register needs a base-layer change.

Grid
~~~~

Module points lie every 200 um in both directions over the core, the first 100 um in from its west and south edges. A point is kept where a box reaching 25 um from it each way is clear of the macros with their halos, the gap, the ECO room and the core edge. A point that is not clear tries places 50 um away and then 100 um away, to the west, east, south and north in that order, and takes the first that is clear and lies 150 um or more from every module already set. A point with no such place is dropped. eco2's layout takes 98 modules in this way, 1,274 cells, about 1.1% of its placed instances. The spare check holds every standard cell within 300 um of a module centre, which is the reach of the mapping below.

Spare insertion
~~~~~~~~~~~~~~~

The netlist patch makes only cells that feed a changed register, so spare insertion is a step of its own (DR-16). It runs on eco2's routed database before eco3's netlist patch. It sets each module at its point, ties the inputs, and legalizes the new cells with every start cell locked, so no start cell moves. The same step places the revision code's 16 tie cells under the names that synthesis gives them, each pair abutting in one row, in the free sites nearest the read data flops of ID bits 7:0. The netlist patch then finds the cells by name and takes all eight read inputs from the pair nets. The step routes the new cells, puts the fill back and writes the list of spare instances.

Register mends of eco3
~~~~~~~~~~~~~~~~~~~~~~

eco3 also mends two faults of the base's register values, which the released levels keep (interface specification, section Registers).

- One flag register served both core events, so a record and a drop that one axi_clk edge samples lost or swapped their flags. Each event now has its own, ``record_flags`` and ``drop_flags``.
- Each LAST register took its record word one cycle after that word's transfer, while TILE_COUNT counted the record after word 7. The LAST registers now take all of a record's values in the cycle after word 7, from the warp engine's copy of the tile, which holds until the next tile's start and so past the record's last word. The copy's flops lie 250 um east of the LAST registers on average.

The mend removes 37 registers of the base (``watch_data``, ``word_index`` and ``event_flags``) and adds 6 (``watch_status``, ``record_flags`` and ``drop_flags``). The netlist patch deletes a removed register with the logic behind it, and its scan successor takes its scan input, so each chain stays whole and 37 flops shorter in sum. The ECO stage gives each clock leaf that loses all its flops one of the new flops first, so that no buffer of the tree is left without a load and none is taken out, and it builds a second level of fanout buffers where a new net has more loads than one level takes (the capture enable reaches 215 register bits). The resizer then mends the change's timing to a setup margin of 1.0 ns, eco2's worst slack on the flow's extraction, with the start's cells and every net that no new cell touches held, so that the parameter flops' new branches do not slow the warp's coordinate paths. Synthesis makes each rebuilt bit, with its load enable and synchronous clear, of three gates (an inverter, a NAND3 and an OAI21), and the fanout and repair buffers of the new nets add less than one more a bit, which gives the bound of 4 cells a bit below.

Bounds of the stepping
~~~~~~~~~~~~~~~~~~~~~~

eco3 lies outside the two ECOs whose size the specification bounds at 150 cells (DR-17). Its own bound is the spares, the revision code and the code's read logic, and the register mends. Like those ECOs, it moves at most 1% of the instances. eco4 adds, deletes and moves no cell.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
   * - Spare modules, 98 of 13 cells
     - 1,274
   * - Tie cells of the revision code
     - 16
   * - Read logic of the eight ID bits, at most 12 cells a bit
     - 96
   * - Register mends: 6 new flops, and the data of the 221 register bits that they rebuild, at most 4 cells a bit with the buffers of the new nets
     - 890
   * - Cells that eco3 may add
     - 2,276
   * - Start cells that eco3 may move, 1% of eco2's 114,462 placed instances
     - 1,144
   * - Cells that eco4 may add
     - 0

Metal-only change of eco4
~~~~~~~~~~~~~~~~~~~~~~~~~

eco4's netlist patch moves bit 0's read input from one cell of pair 0 to the other as a single connection, since the patch finds such a move between source cells. The new gates of the low-weight compare are then mapped onto eco3's free spares by a script that names every spare instance that it takes and every net that it rewires.

- A new cell first reuses, in place, a cell of its own master that the patch deletes and that lies within reach. Otherwise it takes a spare from the nearest free module within the mapping's reach.
- A master that no module holds is built from the modules' gates, such as an AND3 from a NAND2, an inverter and a NOR2.
- The mapping fails where a needed master has no free spare within that reach.
- A deleted cell that no new cell reuses stays placed with its output open.

The ECO stage has a metal-only mode for this (DR-14), set by ECO_METAL_ONLY, whose default leaves eco1 and eco2 as released. In this mode the stage keeps the fill and every cell where they are and applies connections alone. It stops where a cell would be added, deleted or moved, and where a net would need a fanout buffer or an antenna diode, so that the mapping takes a spare buffer or diode or a nearer gate instead. Sign-off's frozen table on eco4 keeps base_layers against eco3's layout, together with the ports, pins, pin order, outline, clock tree and TopMetal1 grid.

Rare changes
~~~~~~~~~~~~

The netlist patch matches the start's netlist against the new synthesis on 65,536 random vectors. The pass-end decode that eco4 changes shows its change in only 5 of them at the hold flop and in none at FLAGS bit 4, and with these vectors alone the patch missed FLAGS bit 4. The patch of a stepping therefore draws 16,384 further vectors that repeat the decode's input values where the change shows, with every other input random.

Timing of the stepping
~~~~~~~~~~~~~~~~~~~~~~

Both revisions are held to the specification's limits at 125 MHz, and every path that they leave alone keeps eco2's margin. The paths that change are the read of ID bits 7:0, the register mends' capture and flag logic with the warp's parameter flops that now feed it, and, in eco4, the low-weight compare between the fit's weight count and the pass-end flop on clk, which lies away from the worst path classes and whose spare gates may sit as far from it as the mapping's reach.

Verification
------------

- The Python model in model/ follows this specification bit for bit and writes the bench's vectors into tests/cases/.
- The self-checking bench in tb/ drives both streams and the AXI4-Lite port, checks every warped pixel and record word against the model, and holds the reset, framing and crossing cases of :doc:`interface`. Its runs are listed in :doc:`verification`.
- Unit benches in tests/unit/ check each unit against the model, matching at 4 and at 17 columns.
- Sign-off runs the bench on the RTL and on the netlists, coverage and mutants, equivalence, crossings, timing in both modes at both corners, the layout checks and the decks.
