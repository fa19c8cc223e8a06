Cherkasy-REG integration notes
==============================

Cherkasy-REG is delivered as one hard block, ``cherkasy_reg``, which the chip places four times, once for each sensor channel group. Each instance sits between its acquisition block on the north side and its defect comparator on the south side. The block has one supply pair, two functional clocks that come from one source, and a scan interface on the west edge. What is seen at its ports and registers is in :doc:`interface`, and how the block is built is in :doc:`plan` and :doc:`floorplan`.

The measured figures below come from the views that ``make handoff`` wrote from the routed database of commit 7947d2f, unless another source is named. The block is signed off on that layout (run r12, SIGNOFF PASS). The clock figures and the drop estimate are measured on the release layouts that run r22 built from commit 327eaec, and their sections name the run.

Views
-----

``make handoff`` builds every view from the flow's final database, and ``make signoff`` builds them as well. The paths are under the build folder, build/cherkasy_reg/ by default.

Each ECO revision has the same set of views, written by the same script from its own routed database. ``make handoff_eco1`` and ``make handoff_eco2`` build them, and the paths are the same below build/cherkasy_reg/eco1/ and build/cherkasy_reg/eco2/.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - final.gds
     - The full layout with the kit's cell and SRAM layouts merged in
   * - Abstract
     - handoff/cherkasy_reg.lef
     - Outline, signal pins with their antenna data, supply pins, and obstructions
   * - Liberty
     - handoff/cherkasy_reg_slow.lib, handoff/cherkasy_reg_fast.lib
     - Timing model of the func mode at each corner
   * - Netlist
     - handoff/cherkasy_reg.v
     - The routed netlist without fill cells, the same file as the flow's final.v
   * - Netlist with supplies
     - handoff/cherkasy_reg_pg.v
     - The same netlist with the VDD and VSS connections of every cell, for the chip's LVS
   * - Parasitics
     - handoff/cherkasy_reg.spef
     - Extraction of the routed layout, valid at both corners
   * - Constraints
     - handoff/cherkasy_reg_func.sdc, handoff/cherkasy_reg_shift.sdc
     - The constraints of each mode as the flow times the routed layout

The SDC files are written from the loaded design, so the port budgets name the register clock pin that they count from, and the files read only with this netlist. The driver lines name no library, so the files read at either corner.

Revisions
---------

The block ships in three revisions, and the next stepping adds two more. All five have the same outline, pins, supply grid, clock tree and port budgets, so the chip can take any of them without a change to its floorplan, its grid or its constraints. What is seen at the ports differs only as the interface specification says:

.. list-table::
   :header-rows: 1

   * - Revision
     - Starts from
     - ID
     - Change seen at the ports
   * - base
     - RTL freeze
     - 0x43524701
     -
   * - eco1
     - the base's routed database
     - 0x43524701
     - Warped pixels are rounded half up and saturated at 255 instead of truncated and wrapped.
   * - eco2
     - eco1's routed database
     - 0x43524701
     - As eco1, and FLAGS bit 4 (LOW_WEIGHT_COUNT) is a sticky flag instead of a reserved bit.
   * - eco3
     - eco2's routed database
     - 0x43524702
     - As eco2, with the revision code in ID bits 7:0, and the two faults below mended.
   * - eco4
     - eco3's routed database, in metal alone
     - 0x43524703
     - As eco3, and FLAGS bit 4 is set below 12 blocks of nonzero weight instead of 16.

eco1 and eco2 add 41 and 40 cells and move none, so their views differ from the base's only inside the block. ID reads the same word in the base, eco1, eco2 and the speed grade, so software cannot tell these apart from it. The chip must take the netlist, SPEF and Liberty views of the revision that it builds, because the eco2 views carry the new flag's flops on the scan chains (chains of up to 2,291 flops) and the eco1 views its new rounding logic.

Stepping eco3 and eco4
----------------------

eco3 and eco4 are the next stepping of the 125 MHz part. eco3 is an all-layer change on eco2's routed database that adds spare cells and the revision code and mends the two faults below, and eco4 is a metal-only change on eco3. Neither revision is released yet.

Neither revision changes a port, a pin, the outline, the supply grid or a port budget. The clock tree keeps every buffer, and only the leaf nets that eco3's flops of the mends join or leave are routed again. eco3 changes ID bits 7:0 and the two register rules below. eco4 changes the code again and lowers the threshold of FLAGS bit 4, as the table above gives it (the interface specification, section Identification). Both keep eco2's function otherwise.

``make handoff_eco3`` and ``make handoff_eco4`` write the same views as the other revisions below build/cherkasy_reg/eco3/ and build/cherkasy_reg/eco4/. Each also writes handoff/spares.txt, the list of spare cells, which a later metal-only change needs.

Faults of the released revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base, eco1, eco2 and the speed grade keep two faults of the core's register values, which eco3 mends.

- A record and a drop sampled at one axi_clk edge share one pair of flag bits. The record wins a tie in the core, so a drop in the same clk cycle sets no framing flag, and a drop one cycle later puts its bits in place of the record's. FLAGS can then lose REF_FRAMING and TST_FRAMING, or set REF_FRAMING and TST_FRAMING from a record's word 7 and FIT_DEGENERATE and FIT_ABORTED from a drop's bits. TILE_COUNT and DROP_COUNT still count both events. It happens when a short, badly framed reference tile follows a record at full rate, or when rec_tready holds the record's last word near a drop.
- Each LAST register changes one cycle after its own record word is sent, while TILE_COUNT counts the record only after word 7. A record held part-way by rec_tready therefore shows its first words beside the previous record's last ones, and two equal reads of TILE_COUNT do not bracket one record's set.

Software on these revisions takes the parameters from the record stream where it needs one tile's set, and reads FLAGS bits 3:0 as a hint, with DROP_COUNT and the records as the reference.

Spare list
~~~~~~~~~~

The list has one line for each of the 1,274 cells of the 98 spare modules, after a header line that names the columns.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - instance
     - Instance name in the netlist and the DEF
   * - master
     - Cell master
   * - module
     - Module name, its grid column and row (such as 02_01)
   * - x_um, y_um
     - Placed origin of the cell in um, in the block's coordinates
   * - state
     - free, used or tie

A free cell is a spare gate with its inputs on its module's tie nets and its output open, or a spare antenna diode with its pin unconnected. A used cell is a spare that a change has taken, and eco4's list marks the four that it took. A tie cell is a tie-low that holds its module's spare inputs, at most 8 of them. The list leaves out the 16 tie cells of the revision code, u_register_file.u_revision_code.pair[N].high and .low for bit N, which sit in abutting pairs next to the read data flops. A bit flips when its read input moves from one cell of its pair to the other.

The modules hold no flip-flop, so a change that needs a register needs a base-layer change.

Metal-only changes
~~~~~~~~~~~~~~~~~~

We make a metal-only change in these steps, as for eco4. ``make eco4`` runs them in order.

1. An RTL patch in eco/NAME, with the bench's patch beside it, on the start revision's sources. make applies the patches in order to a copy, which takes its own source list.
2. Synthesis of the patched copy.
3. The netlist patch against the start's routed netlist, with the revision code's cells as sources of their own and further vectors where a change shows only rarely.
4. The mapping of that patch onto the start's free spares, which writes a patch of connections alone, a report of each spare that it takes and each net that it rewires, and the new spare list.
5. The ECO stage on the start's routed database with ECO_METAL_ONLY=1, which stops rather than add, delete or move a cell, a fanout buffer and an antenna diode included.
6. The spare check on the new layout, with the revision code that the change must read.
7. Equivalence of the routed netlist to the patched RTL.
8. Sign-off with a frozen table that keeps base_layers against the start's final layout, and a cells_added goal of 0.

Placement
---------

The die is 4528.80 x 1130.22 um (5.12 mm2), with the core inset by 9.6 um on the west and east sides and 11.34 um on the north and south sides. Each instance is placed in R0, with the long north edge facing the acquisition block and the long south edge facing the defect comparator.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
     - Layers
     - Count
   * - North
     - ref_*, clk, rst_n
     - x = 2008.70 to 2093.38 um, in the gap between the north SRAMs
     - Metal2, Metal4
     - 69
   * - North
     - tst_*
     - x = 3378.62 to 3433.54 um, east of strip buffer S0
     - Metal2, Metal4
     - 67
   * - South
     - wrp_*, rec_*
     - x = 2008.70 to 2030.02 um, in the gap between the south SRAMs
     - Metal2, Metal4
     - 46
   * - West
     - s_axi_*, axi_clk, axi_rst_n, scan_*, test_mode
     - y = 2.00 to 1127.80 um
     - Metal3
     - 126
   * - East
     - none
     -
     -
     - 0

The east edge needs no routing channel. The abstract blocks Metal1 to TopMetal1 over the whole die, so chip wires reach the pins from outside the outline and only TopMetal2 crosses the block.

Supply
------

VDD and VSS are the only supplies. The SRAMs' array supply pins (VDDARRAY!) are joined to VDD by the block's grid. Both pins are TopMetal1 straps running north-south over the full die height, 2.2 um wide, 60 of each, with one VSS and VDD pair every 75.6 um. The VSS straps are centred at x = 23.2 + 75.6 k um and the VDD straps at x = 30.4 + 75.6 k um, for k = 0 to 59. Inside, the straps feed the Metal1 rails through via stacks at every crossing, and the Metal5 straps over the SRAM rows.

TopMetal2, whose preferred direction is east-west, belongs to the chip. The chip must provide:

- VDD and VSS straps on TopMetal2 that run across the whole width of the block, at most 200 um apart for each net.
- A TopVia2 array at every crossing of such a strap with a TopMetal1 strap of its own net, over the full 2.2 um width of our strap.
- A drop of its own that, added to the block's, stays within the specification's 3% on each rail. The limit covers the block and the chip's grid together, because their drops add.

Static drop
~~~~~~~~~~~

Sign-off computes the drop with an ideal source on every TopMetal1 pin over its whole length, as if the chip's grid had no resistance and touched every strap everywhere. Its figure therefore leaves out the spacing of the chip's straps and is optimistic. On the signed-off layout (run r14, commit f739c1b, and again on the release base of run r22, commit 327eaec) with the workload's 123.2 mW, sign-off reads 0.755 mV (0.063%) on VDD and 0.689 mV (0.057%) on VSS.

``make ir_estimate IR_PITCH=P`` estimates the drop with the block fed only at the crossings listed above. flow/ir_estimate.tcl runs OpenROAD's grid analysis on the routed DEF with a 2.2 um source at each crossing and gives every instance the power that the sign-off run measured for it, 123.214 mW in all, at 1.2 V. The chip's straps are assumed P um apart for each net, the first VDD strap P/2 above the south edge and each VSS strap P/2 above its VDD strap. ``IR_PITCH=pins`` feeds every pin instead, as sign-off does. The instance powers come from the last whole sign-off run (``IR_POWER``, build/signoff/cherkasy_reg-base/power/instances.tsv by default), and each rail takes about three minutes on one thread. The session reads no Liberty, because the grid analysis would add the timer's own power of every instance to the measured one. The figure script checks that the current through the cuts below TopMetal1 is that of the measured power (102.68 mA on each rail) within 1%.

These are the script's figures on the release base of run r22 (commit 327eaec) with that run's power, measured in run r25:

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - Every TopMetal1 pin, as sign-off feeds it
     - 0.755 mV (0.063%)
     - 0.689 mV (0.057%)
   * - Chip straps every 100 um
     - 0.785 mV (0.065%)
     - 0.706 mV (0.059%)
   * - Chip straps every 200 um
     - 0.864 mV (0.072%)
     - 0.756 mV (0.063%)
   * - Chip straps every 400 um
     - 0.971 mV (0.081%)
     - 1.96 mV (0.163%)

Fed at every pin, the script now gives sign-off's figures on both rails. Up to run r25 the script read the typical Liberty files, and the grid analysis then added the timer's power at its default activity, 307 mW, to the 123.2 mW of the table. The grid carried 358 mA instead of 103 mA on each rail, and the script read 4.6 times sign-off's figure on VDD and 5.8 times on VSS (3.44 mV and 3.98 mV). The resistances, sources, supply and instance powers of the two setups are the same (run r25).

- With the chip's straps every 200 um, we estimate the block's own static drop at 0.86 mV (0.072%) on VDD and 0.76 mV (0.063%) on VSS. This is an estimate, not a sign-off figure.
- Feeding at the crossings instead of over every pin adds about 0.11 mV on VDD and 0.07 mV on VSS at 200 um.
- At 400 um the VSS rail has only two crossings in the die height (y = 400 and 800 um), and its drop is 2.8 times that with every pin fed. The chip should not go beyond 200 um.
- That leaves the chip about 2.9% of the 3% on each rail.

The analysis is static. It leaves out the chip's TopMetal2, the TopVia2 arrays and everything outside the block, and it does not judge current density.

Metal fill
----------

Metal density fill is left to the chip. The block's GDS holds no fill shapes on any metal layer, only the kit's filler cells in the rows, and sign-off does not run the kit deck's density rules on the block. The kit's technology LEF asks for at least 35% density on Metal1 to Metal5 and 25% on TopMetal1 and TopMetal2. Our supply straps cover about 5.8% of the die on TopMetal1 (120 straps of 2.2 um across 4528.8 um), so the chip's fill must make up TopMetal1 over the block, and the density of the lower metals over the block is unchecked. Because the abstract blocks Metal1 to TopMetal1 over the whole die, the fill over the block must be placed on the merged GDS, where the block's own shapes are seen.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Requirement
   * - clk
     - clk, north edge
     - 8.0 ns in func
     - Core clock, 125 MHz
   * - axi_clk
     - axi_clk, west edge
     - 16.0 ns in func
     - clk's source divided by two in the chip's clock generator, rising with every other rising edge of clk, delivered at its own port
   * - scan clock
     - clk and axi_clk
     - 40.0 ns in shift
     - The 25 MHz scan clock on both ports

Every path between clk and axi_clk is timed as a synchronous path with 8 ns of budget, and no synchronizer stands between the domains. The two ports must therefore receive aligned edges. Run r24 measured the crossing paths on the release layouts of commit 327eaec, from each revision's hand-off netlist, SPEF and func SDC, in sessions with one corner loaded. Their worst slacks are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Slack
     - base
     - eco1
     - eco2
   * - clk to axi_clk (register file counters and flags)
     - setup, slow
     - +3.764 ns
     - +3.764 ns
     - +3.751 ns
   * -
     - hold, slow
     - +0.518 ns
     - +0.518 ns
     - +0.519 ns
   * -
     - hold, fast
     - +0.202 ns
     - +0.202 ns
     - +0.202 ns
   * - axi_clk to clk (configuration copies in the sequencer)
     - setup, slow
     - +4.431 ns
     - +4.431 ns
     - +4.446 ns
   * -
     - hold, slow
     - +0.737 ns
     - +0.737 ns
     - +0.730 ns
   * -
     - hold, fast
     - +0.246 ns
     - +0.246 ns
     - +0.243 ns

eco1 gives the base's figures. In eco2 the worst setup path from clk into axi_clk ends on the new LOW_WEIGHT_COUNT flag. So axi_clk may reach its port at most 0.202 ns after clk, and clk at most 0.243 ns after axi_clk, at the fast corner, whichever revision the chip takes.

The port budgets below count from the mean clock arrival at the block's registers, not from the clock port. The chip's tree must therefore clock the neighbours' registers at the block's insertion delay. The same sessions give the mean arrival at the registers, with the port driver of the func SDC. The Liberty views give the insertion at the smallest clock slew, from the earliest clock pin (an SRAM's, for clk) to the latest. The three revisions give the same figures, except the axi_clk insertion at the slow corner, which ends at 1.592 ns in eco2:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, slow
     - Mean arrival, fast
     - Insertion in the Liberty view, slow
     - Insertion in the Liberty view, fast
   * - clk (18,176 registers in the base)
     - 1.618 ns
     - 0.721 ns
     - 0.991 to 1.607 ns
     - 0.454 to 0.717 ns
   * - axi_clk (132 registers in the base)
     - 1.605 ns
     - 0.687 ns
     - 1.555 to 1.591 ns
     - 0.669 to 0.677 ns

Resets
------

rst_n belongs to clk and axi_rst_n to axi_clk. Both are active low and may be asynchronous to their clocks, because each passes a synchronizer inside the block. A domain enters reset at the third rising edge of its clock after the input falls and leaves it at the third rising edge after the input rises, so its clock must run while the reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - rst_n
     - 4 clk cycles (32 ns)
   * - axi_rst_n
     - 4 axi_clk cycles (64 ns)

The resets may be asserted together, in any order and at any phase of the two clocks. Inside, the wire from each reset port to its synchronizer is held to 4.0 ns. After rst_n both stream sources must restart at beat 0 of the same tile pair, and no AXI transaction may be outstanding across axi_rst_n (the interface specification, section Resets).

Modes and test pins
-------------------

- func: test_mode and scan_en are held at 0.
- shift: test_mode is 1, both resets are held inactive at 1, and scan_en switches with 16 ns of its 40 ns period. In test mode both reset synchronizers are bypassed and the tester controls the resets.
- scan_en also drives the test enable of the three unit clock gates, so every flop is clocked during shift.
- There are 8 chains from scan_in[k] to scan_out[k], of 2,289 flops (chains 0 to 3) and 2,288 flops (chains 4 to 7), 18,308 in all.
- Chain 0 starts with the 132 axi_clk flops, then a lockup latch (scan_lockup_0, open while axi_clk is low), then clk flops. scan_in[0] is therefore timed on axi_clk and the other scan inputs on clk.
- scan_out carries the last flop of its chain in every mode, and its value means something only in shift.

Only these two modes are constrained.

Port budgets
------------

The budgets are the input and output delays that the chip may take outside the block, as minimum and maximum, counted from the mean clock arrival at the block's registers. Every port is timed with an sg13g2_buf_4 driver and a 15 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ref_tdata, ref_tvalid, ref_tlast, tst_tdata, tst_tvalid, tst_tlast
     - North
     - clk
     - 0.0 to 3.2
     -
   * - ref_tready, tst_tready
     - North
     - clk
     -
     - 0.0 to 3.2
   * - wrp_tdata, wrp_tvalid, wrp_tlast, rec_tdata, rec_tvalid, rec_tlast
     - South
     - clk
     -
     - 0.0 to 3.6
   * - wrp_tready, rec_tready
     - South
     - clk
     - 0.0 to 3.6
     -
   * - s_axi_*
     - West
     - axi_clk
     - 0.0 to 8.0
     - 0.0 to 8.0
   * - scan_in[7:1], scan_en, scan_out, in shift
     - West
     - clk
     - 0.0 to 16.0
     - 0.0 to 16.0
   * - scan_in[0], in shift
     - West
     - axi_clk
     - 0.0 to 16.0
     -
   * - rst_n, axi_rst_n
     - North, West
     - own clock
     - 0.0, with no hold check
     -

The stream and AXI ports keep their func budgets in shift. In func the scan ports keep 40% of the period (3.2 ns, and 6.4 ns for scan_in[0] on axi_clk).

What the views rest on
----------------------

- Two corners. The slow corner reads sg13g2_stdcell_slow_1p08V_125C and the SRAM's slow_1p08V_125C view. The fast corner reads sg13g2_stdcell_fast_1p32V_m40C and the SRAM's fast_1p32V_m55C view, which is the kit's only fast view of the macro. There is no typical view.
- Parasitics extracted from the routed layout with the platform's rcx_patterns.rules. The rules hold a single model, so one SPEF serves both corners.
- The SRAM (RM_IHPSG13_1P_512x32_c2_bm_bist) as the kit ships its LEF, Liberty and GDS in $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram, with no margin added.
- Each Liberty view is written in a session with only its own corner loaded, from the func constraints without the port driver lines. With both corners loaded, the fast view took the slow corner's minimum period (6.949 ns for 3.012 ns on clk). The driver lines would also count the clock port's driver into every arc.
- The Liberty arcs at the ports carry neither the 5% derates nor the clock uncertainty, so the chip applies its own. The minimum period in the views includes the block's 240 ps setup uncertainty (6.949 ns for clk and 4.778 ns for axi_clk at the slow corner).
- The Liberty views cover func only. Scan shift at the chip is timed on the netlist, the SPEF and the shift SDC.

Read back one corner at a time, the hand-off netlist, SPEF and SDC give the flow's own figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slack, slow
     - Hold slack, slow
     - Hold slack, fast
   * - func
     - +1.051 ns
     - +0.165 ns
     - +0.073 ns
   * - shift
     - +18.378 ns
     - +0.165 ns
     - +0.073 ns

Clock to output in the views, rising, at the smallest clock slew and load of their tables:

.. list-table::
   :header-rows: 1

   * - Output
     - Slow
     - Fast
   * - wrp_tdata[0]
     - 2.787 ns
     - 1.201 ns
   * - rec_tvalid
     - 2.739 ns
     - 1.199 ns
   * - rec_tdata[0]
     - 3.374 ns
     - 1.441 ns
   * - s_axi_rdata[0], from axi_clk
     - 2.508 ns
     - 1.053 ns

Speed grade cherkasy_reg_143
----------------------------

cherkasy_reg_143 is the 7.0 ns grade of the block, with the function of eco2 (the interface specification's revision eco2) and the core clock at about 143 MHz. It takes the slot of the 125 MHz part unchanged: the outline, the ten macros' origins and orientations, every signal pin with its layer, shape and order, and the TopMetal1 grid equal those of eco2's release layout, and the cell is named ``cherkasy_reg`` as before. Sign-off's frozen check holds the pins, pin order, outline and grid to eco2's routed layout, and the floorplan check holds the macros to the base floorplan (run r28).

``make cherkasy_reg_143`` builds it to GDS with its equivalence proof in build/cherkasy_reg_143/, and ``make cherkasy_reg_143_handoff`` writes the same views as the 125 MHz part there, under the same file names (handoff/cherkasy_reg.lef, handoff/cherkasy_reg_slow.lib and so on). The chip takes the views of one grade.

What the chip changes to take the grade:

- clk gets a period of 7.0 ns and axi_clk 14.0 ns, still divided by two from clk's source, rising with every other rising edge of clk. Scan shift stays at 40 ns.
- The port budgets stay in nanoseconds as the Port budgets section gives them, so the neighbours' delays need no change.
- The tree's insertion at the registers stays within 0.1 ns of eco2's at both corners, so the chip's clock balance stays as it is. Only the SRAM clock pins arrive earlier, on a tree of their own, which the Liberty view shows as the earliest clk sink.
- The skew between the clk and axi_clk ports tightens to the grade's limits below.

Run r29 measured the grade's clock figures on the layout of r28 as r24 did for the 125 MHz part (``make -f tools/checks.mk clock_tables``, one corner a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - cherkasy_reg_143
     - eco2
   * - clk, mean arrival at the registers, slow and fast
     - 1.577, 0.706 ns
     - 1.618, 0.721 ns
   * - axi_clk, mean arrival at the registers, slow and fast
     - 1.615, 0.689 ns
     - 1.605, 0.687 ns
   * - clk insertion in the Liberty view, slow
     - 0.563 to 1.588 ns
     - 0.991 to 1.607 ns
   * - clk insertion in the Liberty view, fast
     - 0.264 to 0.710 ns
     - 0.454 to 0.717 ns
   * - axi_clk insertion in the Liberty view, slow
     - 1.571 to 1.599 ns
     - 1.555 to 1.592 ns
   * - axi_clk insertion in the Liberty view, fast
     - 0.672 to 0.684 ns
     - 0.669 to 0.677 ns

The crossings between clk and axi_clk have 7.0 ns of budget in the grade:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup slack, slow
     - Hold slack, slow
     - Hold slack, fast
   * - clk to axi_clk (register file counters and flags)
     - +2.603 ns
     - +0.413 ns
     - +0.166 ns
   * - axi_clk to clk (configuration copies in the sequencer)
     - +3.329 ns
     - +0.763 ns
     - +0.262 ns

So with the grade, axi_clk may reach its port at most 0.166 ns after clk, and clk at most 0.262 ns after axi_clk, at the fast corner. A chip that must take either grade in the slot holds to 0.166 ns and 0.243 ns.
