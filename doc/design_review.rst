Design review
=============

The plan was reviewed against the requirements by reading concrete cases through it. Each finding below held for the plan as it then stood, and the plan was changed as the table says. The last column names the test or run that covers it, and its state at the commit of this file. The findings DR-14 to DR-18 on the stepping eco3 and eco4 came without a severity, and the table leaves them ungraded.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Identical tiles give u = v = 0 for every block and a perfect pass 0. Every residual of pass 1 is 0, so the cutoff is 0, no block has r < c, every weight becomes 0 and pass 2 divides 0 by 0. A tile with every block below the confidence threshold reaches 0/0 in pass 1.
     - high
     - The cutoff is never below one residual step (1/16 pixel), so a block with r = 0 keeps weight 1. A pass that ends with a weight sum of 0 ends the fit with the last good parameters, an inlier count of 0 and the aborted flag.
     - Model tests of both rules (model/tests/test_fit.py); bench runs on identical tiles (every confident block an inlier) and on a featureless tile (zero motion, flags set). Left open: on identical tiles of some textures the parabolic refinement gives a block a 1/16-pixel offset, its residual is then one step, and the cutoff floor of one step removes its weight. The bench's identical case uses a texture where every offset is 0.
   * - DR-2
     - At 4 columns with the passes outside the dy loop, dx = 0 is column 0 of pass 2 and its left neighbour was made 272 cycles earlier in pass 1, so the refinement of a minimum at (0, 0) cannot be formed. The same holds at every pass boundary for 4 to 16 columns.
     - high
     - dy is the outer loop and the passes run inside it over the same 16 rows, so each row of 17 SADs is complete before the next dy.
     - Model test at every column count from 4 to 17 on minima at pass boundaries (model/tests/test_match.py); the matching unit bench at 4 and 17 columns against the same vectors.
   * - DR-3
     - scan_en was held at 0 in func and at 1 in shift, so the scan enable tree, which drives every scan flop and clock gate, was never timed.
     - high
     - shift holds only test_mode at 1 and leaves scan_en free with its 16 ns budget.
     - Sign-off's sdc and constrained checks, and setup and hold in shift.
   * - DR-4
     - A one-cycle core pulse launched at the clk edge between two axi_clk edges is missed by both, so a tile count or a flag is lost on every tile. A one-cycle axi_clk strobe is seen by two clk edges and acts twice.
     - medium
     - Core events are held for two clk cycles. No register write starts a core action. Sticky flags sit on axi_clk and a set wins over a clear in the same cycle.
     - Bench runs with records and drops at both clk phases, and a flag set and cleared in one cycle.
   * - DR-5
     - With a radix-2 divider for the cutoff, each later fit pass takes 166 cycles and the fit 940, against the bound of 900.
     - medium
     - The residual sweep reads four blocks a cycle, the reciprocal of the cutoff comes from a table seed and one Newton step, and the fit's stages are counted in the specification.
     - ``FIGURE fit_cycles`` in every bench run, held to 900 by the sign-off goal; the fit unit bench fails above 900.
   * - DR-6
     - An asynchronously asserted register reset clears the configuration flops inside the setup window of the core's latching edge, so the core can run a pair on a mix of old and default bits, and the port handshakes fall outside their budgets.
     - medium
     - Each reset is asserted and released at an edge of its own clock through its synchronizer. The bypass serves test_mode only.
     - Bench reset runs at both clock phases; sign-off's crossings check and recovery and removal timing.
   * - DR-7
     - A flop next to an SRAM gives about 0.35 ns from clock to output against an input hold of 0.91 ns, so hold fails by about 0.6 ns on 44 pins of each macro.
     - medium
     - The SRAM clock pins are clocked about 0.5 ns ahead of their flops, the bit mask is tied high, and delay cells at the pin edge repair the rest with 0.1 ns of margin.
     - Sign-off hold at slow and fast on the SRAM pins: met in the whole runs on the layouts of commits 2b24576, 7947d2f and f739c1b (r08, r11, r14). The SRAM clock pins lead their flops by 0.44 to 0.52 ns at slow on the layout of commit f739c1b in the project's clock check.
   * - DR-8
     - Rounding half-up and saturation add about 1.5 to 2 ns to the warp's last filter stage. If the base closes that stage with less slack, the first ECO fails setup within its 150 cells.
     - medium
     - The base closes the last filter stage with at least 2 ns of setup slack at the slow corner, and keeps a density limit in its region.
     - The project's DR-8 check, which fails unless every result flop lies inside the ECO room, the room's cell density is at most 50% and the stage has 2.0 ns of setup slack. On the routed layout of commit f739c1b (r14): 8 of 8 flops inside, 26.4%, 6.542 ns. It fails on the layout of commit 7947d2f, where the stage lay 700 um west of the room. On eco1 and eco2 (r18, r19; again in the release run r22 on the layouts of commit 327eaec): 8 of 8 inside, 27.2%, 4.911 ns, and the base's figures the same in r22. The speed grade needs no such room, because its sources already hold the first ECO's change, so its own checks leave the DR-8 check out.
   * - DR-9
     - With leaves built to the fanout limit of 8, a new flop near the register file makes its leaf drive 9 sinks, and the frozen tree allows no new buffer.
     - medium
     - The leaves around the register file and the fit's pass-end logic stop at 7 sinks, and the ECO script names the leaf that it uses.
     - The project's leaf fanout check on the routed layout (48 items pass on the layout of commit f739c1b, r14, and on each revision's layout in the release run r22 on commit 327eaec). The leaves that took eco2's new flops drive 2 and 5 sinks (r19). The speed grade keeps the reserved leaves, and the same check passes 53 items on its layout (r28).
   * - DR-10
     - The speed grade needs the SRAM clock pins 0.7 to 1.0 ns ahead of their flops. Built as the 125 MHz part builds its 0.5 ns lead, on the register tree, that SRAM lead would move the registers to about 1.9 to 2.1 ns at slow. The chip, which clocks the neighbours at the 125 MHz part's insertion, would see ready and result outputs 0.3 to 0.5 ns late, and inputs with a 0.0 ns minimum delay up to 0.2 ns early at fast.
     - high
     - The SRAMs get a tree of their own from the clk port, built first and held, and the register tree is built beside it. Delay stages beside the register tree's root bring its mean arrival to the 125 MHz part's, and stages ahead of the SRAM tree set the SRAM lead to 0.9 ns.
     - The project's clock check on the grade's layout, with eco2's layout of the release run as reference, which fails unless the registers' mean arrival of clk and axi_clk at slow and fast is within 0.1 ns of the reference's and each SRAM leads its flops by 0.7 to 1.0 ns at slow. It fails on r26 (clk 0.135 ns early) and r27b (leads up to 1.098 ns), and passes 18 items on r28 (clk 1.577 and 0.706 ns against 1.618 and 0.721, axi_clk 1.615 and 0.689 against 1.605 and 0.687, leads 0.812 to 0.977 ns). Sign-off's port budgets and hold at both corners on the grade.
   * - DR-11
     - Port budgets kept as a share of the period (2.8, 3.15 and 7.0 ns at 7.0 ns) relax the neighbours' fixed delays. An acquisition block that keeps its 3.2 ns needs 3.2 + 3.96 + 0.24 = 7.4 ns against 7.0 ns, the south edge is 0.45 ns short and the west edge 1.0 ns.
     - high
     - The grade's limits keep 3.2, 3.6 and 8.0 ns. The SDC takes only the period from CLK_PERIOD_NS, and the budgets stay in nanoseconds. Ports are registered at their pins, so 3.8, 3.4 and 6.0 ns are left inside the block.
     - Sign-off's sdc and slack checks on the grade, against the grade's limits.
   * - DR-12
     - Sign-off's size bar is 1.5 times the 210,000 cells of both limits files, so a synthesis of up to 315,000 cells would pass, while repair at 7.0 ns upsizes and buffers.
     - low
     - The grade's synthesized and placed counts are compared with the 125 MHz part's 100,052 and 114,391, and growth above 5% is explained by its paths.
     - The grade's synthesis record (r26): 100,386 cells against 100,062 by the same count for the base, 0.3% more. No path called for growth.
   * - DR-13
     - A frozen table holds the macros only through its placement item, which compares every standard cell and fails on any new implementation, so the grade's macro positions would go unchecked.
     - medium
     - The grade's frozen table keeps ports, pins, pin order, outline and the TopMetal1 and TopVia1 shapes against eco2's routed layout, and the floorplan check holds the ten macros' origins and orientations to the base floorplan. The grade's floorplan places every signal pin where the base floorplan has it, since the pin placer follows the netlist and moved 227 pins of the grade's first layouts.
     - Sign-off's frozen check on the grade. The floorplan check with the base floorplan as reference, 93 items on the grade's layout, and its test that fails on a macro moved by one site or flipped (tests/floorplan).
   * - DR-14
     - The ECO stage takes the fill out and puts it back, inserts a fanout buffer on a net past 8 pins, adds antenna diodes where routing leaves a violation, and deletes gates left driving nothing. eco4's compare loads the fit's weight count through spares up to 300 um away, and any one such cell fails the frozen base_layers check on eco4.
     - not graded
     - A metal-only mode of the ECO stage, whose default leaves eco1 and eco2 as released. It applies connections alone, keeps the fill and every cell, and stops where a cell would be added, deleted or moved, or where a fanout buffer or an antenna diode would be needed. Each spare module holds a buffer and an antenna diode, and gates that a change leaves unused stay placed with open outputs.
     - make eco_bad_patches, whose cases metal_new_cell and metal_fanout the mode stops on. Sign-off's frozen check on eco4 with base_layers (r34 and r36, and r40 after eco3's register mends). Not covered is the mode's stop on an antenna diode. A trial patch that joined a gate input at the die's west edge to a net driven 4.5 mm to the east gave no antenna violation, because the driver's diffusion raises the allowed ratio. We have no bad patch that needs a diode, and the stop has not been seen to fire.
   * - DR-15
     - eco3 changes ID bits 1 and 0. The netlist patch rebuilds only the cones of registers whose logic changed and treats tie outputs as constants, so bits 7 to 2 keep folded constants and bits 1 and 0 get only the tie cell that they use. eco3 then has no tie-high for bit 0, and eco4 cannot set it in metal. The bench, gate-level simulation and equivalence all pass on such a layout.
     - not graded
     - Spare insertion places all 16 tie cells of the revision code as abutting pairs next to the read data flops, and the netlist patch treats them as sources of their own, so every read bit takes a pair net.
     - The project's spare check on the stepping's layouts (r33), which passes eight adjacent pairs, every read bit on a pair net, and the code read as 0x02 on eco3 and 0x03 on eco4. eco4 itself is the trial flip of one bit, bit 0, under frozen base_layers (r34 and r36, and r40 after eco3's register mends).
   * - DR-16
     - The netlist patch makes only cells that feed a changed register, and the ECO stage places each new cell at the mean of its placed neighbours, so a module that connects only to its own tie cell has nothing placed to go by. One tie-low on all the spare inputs of a module passes the fanout limit of 8.
     - not graded
     - A spare-insertion step of its own sets each module at its grid point, legalizes with every start cell locked, ties at most 8 inputs to a tie cell, and writes the list of spare instances.
     - The spare-insertion step of make eco3 and the spare check on eco3's layout (r33), with 98 modules, a median distance of 197.7 um from a module to its nearest neighbour, and a largest tie fanout of 8. Sign-off's electrical and placement checks on eco3 (r34 and r36, and r40 after eco3's register mends).
   * - DR-17
     - Spares for about 1% of the instances, with the revision code and its read logic, make eco3 add over a thousand cells. A sign-off configuration copied from eco1's or eco2's, with its bound of 150 cells, fails by a factor of about eight, and dropping the goal would relax a target in silence.
     - not graded
     - eco3 is an all-layer stepping outside the two ECOs that the specification bounds. Its own bound is the spare count plus the revision code and its read logic, written with its reason in its sign-off configuration. It moves at most 1% of the instances, and eco4 adds no cell.
     - The goals of eco3's and eco4's sign-off (r34 and r36), which allow at most 1,386 added cells on eco3 and none on eco4, and at most 1,144 moved cells on eco3. With eco3's register mends the bound on eco3 is 2,276, the mends' 890 cells added with their derivation (r40).
   * - DR-18
     - The revision code's wrapper is a new file, but a revision's synthesis, design file and bench read the base's source list, so the wrapper is undefined in eco3's synthesis. Adding it to the base's list changes the base's build stamp and rebuilds base, eco1, eco2 and the grade, whose netlists and layouts equal release 1.0's.
     - not graded
     - eco3 and eco4 each take their own source list for synthesis, equivalence, bench and sign-off, and the released levels keep their lists and stamps.
     - make eco3 with its equivalence, and sign-off's design check on eco3 (r34 and r36, and r40 after eco3's register mends). make compare_release on base, eco1 and eco2, which with the stepping in the Makefile finds 12 of 12 items equal to r30's build.
   * - R2-1
     - A core reset while the block holds two test strips of the next tile but no reference beat leaves the test stream 512 beats ahead of the reference for good, and a framing error can pair reference n + 1 with test n + 2 from then on.
     - medium
     - The interface specification pairs the n-th tiles of the two streams after reset, drops a pair in which either tile is badly framed after both have been taken through their tlast, and requires both sources to restart at the same pair after a core reset.
     - Bench runs with early and late tlast on each stream and a core reset in mid-traffic, each followed by correct pairs.
   * - R2-2
     - With true motion u = 4/16 and 40 featureless blocks at u = 0, confidence 0, step 3 gives the blank blocks weight again after pass 0, and passes 1 to 3 drag u down to about 1.4/16 with 64 inliers.
     - medium
     - A block below the confidence threshold has weight 0 in every pass.
     - Model test of the mixed case (model/tests/test_fit.py) and the bench's mixed-tile run.
   * - R2-3
     - A write request crossing as a toggle makes the core act again when either domain is reset alone.
     - medium
     - No register write starts a core action: the configuration and ENABLE are levels that the core latches at the start of each pair.
     - Bench runs with each reset alone, checking that no pair starts without ENABLE.
   * - R2-4
     - The synchronized reset reaches thousands of asynchronous clears over a deep buffer tree. A port handshake or a crossing register that clears late can change outside its budget, and STA by default leaves clear-to-output arcs out.
     - medium
     - Flops that drive output ports or are read by the other domain take the reset synchronously through D, so they change only at a clock edge. The other flops keep the asynchronous clear, timed by recovery and removal.
     - Sign-off's timing of the port and crossing paths, and the bench's check that ready and valid outputs fall only at clock edges.
