Cherkasy-REG floorplan and clocking
===================================

The block is a 4:1 rectangle with its long edges north and south. Ten 512 x 32 SRAMs stand in two rows against the north and south core edges with their pins facing the band between them, which holds the bank flops, the row assembler, the test block cache and the warp. The register file, the sequencer and the fit sit in the west part at the AXI pins, and the columns and the peak search in the east part next to the test strips. The figures are those of the current run on the full RTL, from the reports that ``make flow`` writes to build/cherkasy_reg/. The scripts are in flow/.

Outline
-------

We define starting utilization as the standard-cell area after scan insertion plus the SRAM area, over the core area, at the floorplan. The outline was sized from the synthesized netlist at RTL freeze (the build of commit 7947d2f), with every flop counted at the area of its scan twin, since the swap follows the floorplan. The core was sized for 55% and a 4:1 die solved around a core margin of 9.6 um across (20 sites) and 11.34 um up (3 rows), which leaves room for pin access and keeps the rows and the cells' tracks on one grid. The outline is fixed from RTL freeze on, and flow/floorplan.tcl gives it as 293 rows of 9,395 sites. The script still prints the starting utilization of the netlist that it reads, and the floorplan check holds it within half a point of 55% and the die to the frozen size.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area after the scan swap
     - 1,949,738 um2 (1,683,431 um2 synthesized)
   * - SRAM area, ten macros of 416.64 x 191.34 um
     - 797,199 um2
   * - Core
     - 4509.60 x 1107.54 um, 4,994,562 um2 (293 rows)
   * - Die
     - 4528.80 x 1130.22 um, 5,118,540 um2, ratio 4.007
   * - Starting utilization
     - 55.00%
   * - Utilization after placement (ties, port and repair buffers and the scan enable tree added)
     - 56.3%

Synthesis counts 94,849 logic cells (buffers and ties aside) and 3 clock gates. The plan estimated 2.2 mm2 of cells and a core of about 4,700 x 1,170 um. The RTL as built needs 11% less area. These figures come from the build of commit 7947d2f (run r11).

Macros
------

The macros are found by name (u_reference_store/u_bankK/u_macro and u_test_store/u_stripK/u_macro) and placed on the site grid, 9.6 um apart within a row. The north row is in R0 and the south row in MX, so that the pin edge of every macro faces the band. Each row leaves a gap of 100.32 um between its second and third macro for the stream pins and the vertical wiring into the band.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Orientation
     - Lower edge
   * - North
     - R0 (bank 0), R1, gap, R2, R3, S0 (strip 0)
     - R0
     - 927.54 um, flush with the core's top
   * - South
     - R4, R5, gap, R6, R7, S1
     - MX
     - 11.34 um, flush with the core's bottom

Both rows run from x = 1158.72 um to 3371.04 um, so the west and east parts are 1149 um wide each. The gaps lie at x = 2001.60 to 2101.92 um.

Keep-outs
~~~~~~~~~

- Each macro has a halo of 7.56 um (two rows) on every side that faces the core, as a placement blockage owned by the macro, and the rows under it are cut. On the pin edge this leaves the router room to reach the pins, and the capture flops stand right behind it.
- Both gaps are hard placement blockages from the band to the core edge.
- The check finds no cell in a halo or a gap.

Density limits
~~~~~~~~~~~~~~

Global placement aims at a density of 0.62 and holds two areas to lower limits:

.. list-table::
   :header-rows: 1

   * - Area
     - Box (um)
     - Limit
     - After placement
   * - Centre band, between the macro halos
     - 1158.72, 210.24 to 3371.04, 919.98
     - 70%
     - 38.6%
   * - ECO room, the warp's last filter stage above the south gap
     - 1901.60, 210.24 to 2201.92, 360.24
     - 50%
     - 26.4%

The placer keeps these limits, but the legalizer, its placement check and sign-off take a blockage with a density limit for a hard blockage and would empty the area. The floorplan therefore keeps the two areas as empty regions (density_band and density_eco), and the placement stage puts the limits in only while global placement runs. The ECO room holds the warp's last filter stage and its output stage, so that the first ECO's rounding and saturation logic (up to 150 cells) fits next to the result register without moving other cells. It lies above the south gap because the pixels leave the block there (the wrp_* and rec_* pins), so the output stage's wires to the pins stay short. A placement group (eco_room) holds the filter's vertical-sum and result registers and the whole output stage in the region density_eco from the first timed placement on, 208 cells in all. Left to the placer alone, the stage landed about 800 um west of the room (x = 1,200 um on the layout of commit 7947d2f) and other logic filled the room.

The rest of the warp is placed by the timing-driven placer. Its coefficient registers (mean x = 864 um) and coordinate generator (1,155 um) stay next to the fit, which writes the coefficients. The gather (1,617 um) sits between the coordinate generator, which gives it the addresses, and the capture flops of the eight banks, which span x = 1,159 to 3,371 um, and the filter's taps (1,286 um) next to the gather that feeds them. The vertical sums then travel about 630 um east to the room, where the last stage has 6.5 ns of slack. The congestion map of this layout shows no global-route edge over its kept share (run r16), so we saw no reason to hold more of the warp. The figures are from the routed layout of commit f739c1b (run r14).

The DR-8 check (scripts/check_slack_floor.py) holds the plan: every flop of the result register inside the room's box, the cell density over that box at most 50%, and at least 2.0 ns of setup slack on the stage at the slow corner. On the layout of commit f739c1b all 8 flops are inside, the density is 26.4% and the slack 6.542 ns.

Pins
----

Pins are placed by interface with the placer's wire-length search inside each region. North and south pins stay 7.56 um clear of the macro halos, so that their wires go straight down on Metal2 and Metal4. West pins are on Metal3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
     - Count
   * - North
     - ref_*, clk, rst_n
     - north gap
     - 69
   * - North
     - tst_*
     - the 150 um east of S0's halo, above the columns
     - 67
   * - South
     - wrp_*, rec_*
     - south gap
     - 46
   * - West
     - s_axi_*, axi_clk, axi_rst_n, scan_*, test_mode
     - whole edge
     - 126
   * - East
     - none
     -
     - 0

Power grid
----------

- Metal1 followpins, 0.44 um wide, on every row.
- TopMetal1 straps north-south, 2.2 um wide, VDD and VSS 5 um apart, a pair every 75.6 um, from die edge to die edge. They are the block's supply pins. The rails join them by stacked vias where they cross.
- Over each SRAM, Metal5 straps east-west, 2.0 um wide, a VDD and VSS pair every 10 um, cross the macro's Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and join the TopMetal1 straps above. VDDARRAY! is on VDD.
- No Metal5 over the logic. A Metal5 strap over a row blocks the rails' stacked vias within about 7 um, so that the grid's channel check fails, and joining the strap to the rail below instead builds a wall of vias along the whole strap that closes Metal2 to Metal4 to vertical wiring (8,833 global-route cells without a vertical track in trial r16, against 855 without the straps). Metal5 keeps all its tracks for the bank buses.
- TopMetal2 is the chip's and is not used.

The specification allows 3% of static drop on each rail for the block, since the chip's TopMetal2 grid has a share of its own. An early reading at placement, at the slow corner with default activity (63 mW) and the grid fed along its TopMetal1 straps, gives 1.20% on VDD and 1.21% on VSS. Sign-off's reading on the routed layout, with the workload's activity and ideal supplies on every TopMetal1 pin, is 0.071% on the worst rail (run r11). The chip's feed points are not known here, so that figure is optimistic.

The power grid stage fails if any supply pin of a cell or macro is on no net or a supply net has a shape that is not connected, and the placement stage repeats the first check after scan stitching and repair.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Port and edge
   * - clk
     - func
     - 8.0 ns
     - clk, north gap
   * - axi_clk
     - func
     - 16.0 ns, rising with every other rising edge of clk
     - axi_clk, west edge
   * - clk, axi_clk
     - shift
     - 40.0 ns, the scan clock on both ports
     - as in func

Both modes have 240 ps of setup and 50 ps of hold uncertainty and 5% early and late derates on cells and nets. axi_clk and clk are related clocks, so every crossing is timed with 8 ns of budget. Port budgets count from the mean clock arrival at the registers, and every port is driven by sg13g2_buf_4 and loaded with 15 fF. The constraints are constraints/func.sdc and constraints/shift.sdc, with the stream and AXI budgets in constraints/ports.tcl, which both source.

- ``func`` holds test_mode and scan_en at 0. rst_n and axi_rst_n are asynchronous and bounded to 4.0 ns to the first stage of their synchronizers, with hold cut on them. The scan ports keep 40% of the period.
- ``shift`` holds test_mode at 1 and both resets inactive, and leaves scan_en free with 16 ns of its 40 ns period, so the scan enable tree and both inputs of every scan flop are timed.

clk enters at the north gap and axi_clk at the west edge. The trees are described under Clock tree below.

Scan
----

Every flop is swapped for its scan twin after the floorplan and before the power grid, and the chains are stitched by location after a first global placement on wire length. The timed placement follows the stitch.

- 18,308 flops in 8 chains of 2,288 or 2,289, from scan_in[k] to scan_out[k].
- Chain 0 starts with the 132 axi_clk flops, then a lockup latch (sg13g2_dllrq_1, open while axi_clk is low, reset tied high), then clk flops. scan_in[0] is therefore timed on axi_clk in both modes.
- The clk flops are cut into eight bands from south to north, one for each chain. A chain runs east on the lower half of its band and back west on the upper half, so that it starts and ends near the scan ports on the west edge.
- The first stage of each reset synchronizer is followed directly by its second stage, so no chain ends on a first stage and its output feeds only the second stage.
- scan_out was tied low in the RTL. The stitch replaces its driver with a buffer from the chain's last flop.
- scan_en reaches all 18,308 scan enables and the 3 clock gates' test enables through a tree of 4,457 buffers and inverters with a fanout of at most 8. Repair builds it under the shift constraints, where scan_en switches (see Placement).

The stitch writes the chains in order to scan_chains.json and the entries that the sign-off configuration needs (the inserted scan ports and enable, the lockup latch) to scan_inserted.toml, both in the build folder.

Placement
---------

Placement is timing-driven at the slow corner with the scan flops, the clock gates, the derates and the uncertainty in place, and ideal clocks.

Placement and every repair after it time both modes in one session, with func at the slow and fast corners and shift at both as well. func holds scan_en at 0, so under func alone the nets of the scan enable tree carry no transition. Repair then built that tree for fanout alone, from chains of the smallest buffers, and setup repair after the tree sized it down further as logic without timing. At sign-off the leaf that drives two of the clock gates' test enables loaded its sg13g2_buf_1 with 429 fF against the limit of 300 fF, and the enables saw a slew of 2.76 ns against 2.51 ns. Under shift the tree is repaired for slew and load like any other net.

Every port that switches meets a buffer of its own (sg13g2_buf_2, which repair may resize), put in after the timed placement and before its repair, so that the outside sees one known load. The detailed placement keeps each buffer next to its pin. Right after the first repair and detailed placement, each buffer and both of its nets go under dont_touch, so the tree, hold repair, antenna repair and fill never add a load to a port net or swap the buffer (on the layout of commit 7947d2f, 12 ref_tdata nets carried an antenna diode and 22 test stream buffers had become delay cells). scripts/check_port_buffers.py fails the flow after placement, the tree, routing and fill if any signal port's net reaches anything but its single buffer. On the placement script of r12, buffers put in before the timed placement changed it enough to give six global-route edges over their kept share at the south-east corner of S0 instead of two (trial r16). With the buffers and the warp's last stage held, as now, the order makes no difference at global route. Clock ports have their tree instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Worst setup slack, slow corner
     - +0.42 ns
     - +16.65 ns
   * - Total negative slack
     - 0
     - 0
   * - Worst hold slack before the tree, slow / fast
     - -0.53 / -0.23 ns (SRAM inputs)
     - -0.53 / -0.23 ns
   * - Global-route edges over the share kept free (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15)
     - 1
     -

The target at placement is a worst slack of -0.40 ns or better in func. The SRAM reads (6.72 ns from A_CLK at the slow corner with the derate) into the flops behind the pin edge come next to the worst path, and the early SRAM clock branch will relieve them. The hold misses are the SRAM inputs that DR-7 describes, to be repaired after the tree.

The units land as planned, but for the peak search, which sits mostly in the band next to the fetch, and the warp, which leans west towards the fit (see Density limits):

.. list-table::
   :header-rows: 1

   * - Unit (flops)
     - West third
     - Middle third
     - East third
   * - Columns (3,213)
     - 0%
     - 4%
     - 96%
   * - match_fetch (6,452)
     - 0%
     - 31%
     - 69%
   * - match_peak (994)
     - 1%
     - 73%
     - 26%
   * - fit_solver (4,343)
     - 100%
     - 0%
     - 0%
   * - warp_engine (1,907)
     - 60%
     - 40%
     - 0%
   * - register_file, tile_sequencer (460)
     - 100%
     - 0%
     - 0%

Stage times on 8 threads: synthesis 9 s, floorplan 1 s, scan swap under 1 s, power grid 1 s, placement, stitching and port buffers 21 s, the two timing reports 4 s and the floorplan check 13 s, so the flow takes about 50 s from RTL to the checked placement.

Clock tree
----------

flow/cts.tcl builds the trees on the placed design, in this order:

- The leaves that the second ECO needs are built first, by the flow. Every sink of axi_clk (the register file and its reset synchronizer), every core register that crosses to or from the register file (the sequencer's parameter, status and event registers and its configuration copies, found by tracing the register file's fan-in and fan-out), and the fit's pass-end logic (pass, step, running, first_pass, fit_busy, fit_done, inliers, the weight count and the weight sum) are cut into groups of at most 7 sinks and at most 120 um of half perimeter. Each group gets an sg13g2_buf_4 leaf named eco_leaf_N, which is kept as it is by the later steps. The list goes to eco_leaves.txt in the build folder (leaf, group, sinks, place), for the check of DR-9 on the base layout.
- The SRAM clock pins get a latency of -0.5 ns, which the tree builder builds as an early branch and then removes from the constraints.
- Both trees are then built with leaves of at most 8 sinks, the library's fanout limit. The tree passes the three unit clock gates and balances the gated branches against the rest.
- axi_clk's own tree is short, so buffers are added at its root until it reaches the register file at clk's insertion at the crossing registers. The gap is measured on a trial global route, because placement estimates read clk's long trunks about 0.16 ns slower than extraction does, and the buffers (sg13g2_buf_4, the tree's family) are added one at a time on placement estimates until less than half a stage is left.
- The constraints of both modes are read again with the tree built, so that the port budgets count from the tree's mean arrival, and setup and then hold are repaired in both modes at both corners with 0.1 ns of hold margin, followed by detailed placement.

The raw resets are the one change to the constraints. Their input delay is now given on the clock itself instead of the tree's mean arrival, because their 4.0 ns bound ignores clock latency and the mean arrival would count about 2 ns of latency at the port (the synchronizer's first stage missed the bound by 1.3 ns before this change).

The figures below are from the routed layout with extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - clk latency at the registers, range (mean)
     - 1.516 to 1.694 ns (1.618)
     - 0.670 to 0.749 ns (0.721)
   * - axi_clk latency at the registers, range
     - 1.594 to 1.628 ns
     - 0.682 to 0.691 ns
   * - axi_clk behind clk at the crossing registers
     - 0.051 ns
     - 0.001 ns
   * - SRAM clock pins ahead of the flops that drive and capture them
     - 0.44 to 0.52 ns
     - 0.20 to 0.22 ns
   * - Largest slew at a register clock pin (tree builder, estimated)
     - 98 ps
     -

- The tree builder adds 2,805 buffers to clk and 38 to axi_clk, beside the eco leaves and axi_clk's delay buffers at its root. No clock net drives more than 8 pins.
- There are 118 eco leaves: 36 on axi_clk (133 sinks), 63 on the crossing registers (248 sinks) and 19 on the pass-end logic (43 sinks, the 15 flops of the weight sum among them). None drives more than 7, so scripts/check_clock_leaves.py passes.
- Hold repair after the tree added 376 buffers, under 0.2% of the area, and 116 more on the global routes.

The SRAM's input hold (0.85 to 0.91 ns at the slow corner) is now mostly covered by the early branch. The remaining misses, up to 0.17 ns on estimates, were repaired with buffers.

Routing
-------

flow/route.tcl routes the tree's database and flow/fill.tcl finishes it.

1. Global routing with Metal2 0.65, Metal3 0.5 and Metal4 and Metal5 0.15 kept free, on the 0.48 um and 0.42 um tracks that the floorplan sets. The stage stops where any gcell edge needs more wires than it has tracks, and route_congestion.rpt in the build folder then shows where. Edges that take some of the tracks kept free for pin access are counted in the summary.
2. Hold is repaired again on the global routes to 0.1 ns, since placement estimates read the SRAM inputs up to 0.07 ns better than extraction, and the global routes follow the new cells.
3. Antenna repair with sg13g2_antennanp diodes and 10% of margin on the ratios.
4. Detailed routing on Metal2 to Metal5. Metal1 serves only the cells' pins, and no signal wire goes above Metal5.
5. Fill with sg13g2_fill_1 to sg13g2_fill_8 only, because the kit's decap cells break the Metal1 rule M1.b, then the supply connections again.
6. final.odb, final.def (written before any extraction, which would drop the router's patches) and final.v (without fill cells).

flow/gds.py streams final.def with KLayout into final.gds, with the layouts of the standard cells and of the SRAM taken from the kit. All LEF and map paths are given whole, since the technology file counts them from the DEF's folder, and a DEF read from elsewhere would lose its vias with only a warning. The kit's map writes pin shapes on the drawing datatype as well as the pin datatype. The script fails on a cell without a drawn layout or a routing without vias. flow/picture.tcl draws layout.png and placement.png.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimated)
     - Routed (extracted)
   * - Worst setup slack, func, slow corner
     - +1.007 ns
     - +1.032 ns (SRAM read into its capture flop)
   * - Worst setup slack, shift, slow corner
     - +18.45 ns
     - +18.30 ns
   * - Total negative slack
     - 0
     - 0
   * - Worst hold slack, slow / fast
     - +0.150 / +0.038 ns
     - +0.129 / +0.065 ns
   * - Global-route edges over the share kept free / short of tracks
     - 0 / 0
     - 0 / 0
   * - Slew, capacitance and fanout violations, both modes, slow and fast
     - 0
     - 0
   * - Router violations, antenna violations, unrouted nets
     -
     - 0, 0, 0
   * - Cell and SRAM area
     - 2,859,724 um2
     - 2,860,883 um2 (57.3% of the core)

The signal wiring is 6.92 m long (Metal2 1.48 m, Metal3 2.16 m, Metal4 1.66 m, Metal5 1.63 m) with 898,634 vias. No global-route edge takes any of its kept share. The layout of commit 7947d2f had four such edges, each one track over, two at the south-east corner of S0 and two in the fit's multiply-accumulate logic; the congestion record (run r16) gives the trials and maps. Antenna repair added 2 diodes and 372 jumpers.

After routing the flow fails on a router violation or a negative slack that tb/pending does not list, and on an antenna violation, an unrouted net, a slew, capacitance or fanout violation in either mode at either corner, a clock net with more than 8 loads or an eco leaf with more than 7. The limits are read on the flow's own extraction, which is nominal, so a net within about 12% of its limit can still fail at sign-off's slow corner with its larger capacitance. A row NAME:slack or NAME:slack:setup/func/slow (sign-off's item names, * allowed) covers a slack, and NAME:routing or NAME:routing:rules/* covers router violations. The constraint check of the reports sets apart the 22 AXI input bits that drive nothing (the low address bits and the upper data and strobe bits), which the timer lists as unconstrained once the clocks are propagated. Any other unconstrained endpoint fails.

The figures in the two tables above are from the build of commit f739c1b (run r14). ``make flow`` takes about 4 minutes from RTL to GDS on 8 threads, the port-buffer checks and the floorplan check included.

ECO revisions
-------------

Each ECO is an edit of the routed database of the revision before it: eco1 starts from the base's final.odb and eco2 from eco1's. ``make eco1`` and ``make eco2`` build a revision after ``make flow``, and every step reruns only when the content of its inputs changes. A revision's files lie in its own folder under the build folder (build/cherkasy_reg/eco1, build/cherkasy_reg/eco2).

1. The Makefile's ECO SOURCES rules copy rtl/, tb/, model/ and the test cases into the revision's src/ folder, apply the patches of eco/ in order (eco1's, then eco2's), write the bench vectors again with the copy's own generators, and scripts/eco_design.py writes the revision's design.json with the copied paths.
2. Synthesis of the patched RTL with the base's script and constraints gives synth.v.
3. scripts/eco_patch.py compares the start's routed netlist (final.v) with synth.v and writes patch.txt.
4. flow/eco.tcl applies patch.txt to the start's database and writes final.odb, final.def, final.v (without fill, as the fill stage writes it), scan_chains.json and eco_leaves.txt.
5. flow/gds.py streams final.gds, flow/report.tcl times both modes as after fill, and the equivalence checker proves final.v equal to the patched RTL.

Netlist patch
~~~~~~~~~~~~~

No tool computes the functional change, so we find it by simulation and copy it from the new netlist. Registers pair by name, since synthesis keeps them and the scan swap keeps them too. Every net of both netlists gets a signature of 65,536 random vectors over the ports and the register outputs. A paired register has changed where the signature of its data differs, or where its data reads a register that only the new netlist has. The fan-in cone of each changed or new register is copied from the new netlist, gate by gate, down to the nets that the layout already carries (same signature, or the complement through a new inverter). Layout cells that then drive nothing are removed with their diodes.

- A signature match only proposes a net. The equivalence proof of the routed netlist decides, so a false match shows as a failed proof.
- A net that fewer than 64 vectors set or clear is never matched, and its gate is copied. Such nets (an address decode, for example) match wrong nets by chance. The first eco2 trial took the read and clear decodes of FLAGS that way and failed the proof.
- A net that already drives 8 pins is passed over where its gate can be copied.
- test_mode and scan_en switch like any port. Held at 0 they make the reset bypass transparent, and the first eco2 trial gave the new flag the synchronizer's output as its reset, which the scan shift check and sign-off's reset comparison failed.
- A register of the layout that the new netlist no longer has is deleted with the logic behind it, and its scan successor takes its scan input, past any neighbour that goes too and the chain buffers between them (eco3).
- The script fails on a cell without a Liberty function, a removed register that a kept cell still reads, a constant input of a new gate and a net it cannot map. tests/eco holds small pairs of netlists that pass and bad inputs that fail.

Database edit
~~~~~~~~~~~~~

flow/eco.tcl finds everything by query: instances and nets by the names in patch.txt, clock leaves by the clock root behind their buffers, and chains from the start's chain record.

- Fill is removed and the global route is opened for incremental changes.
- New cells and nets are created and connected. A new flop is the scan twin of the synthesized one. The inner nets of the port buffers and the reserved eco leaves are under dont_touch, so the edit lifts the hold for its own connection and sets it again. A new load on a port net stops the run.
- Each new cell starts at the mean of the pins it connects to, over 8 rounds. With ECO_ROOM set (eco1, region density_eco), the new flops and every new cell that they drive join the room's placement group, because the legalizer keeps other cells out of a group's region. The cells that compute a new flop's data stay next to the logic they tap. With every new cell in the room, eco1's long taps loaded the vertical sum's carry chain and setup fell to -0.323 ns.
- A new flop joins a leaf of its own clock root with a free slot (at most 8 sinks after the change), a leaf that the patch left without a flop first, then a reserved eco leaf, the nearest first. A leaf that no new flop takes once it has lost all its flops stops the run, since its buffer would be left without a load. Flops that the patch removes leave the chain record.
- A new flop follows the nearest chain flop of its clock domain that does not drive its successor's data (a synchronizer's first stage), and takes its successor's scan input. The chain record is written again with the new lengths.
- Where a reused net passes 8 pins, its new loads and the nearest old ones move behind a new sg13g2_buf_2, and where they need more than 8 buffers, those buffers get a level of their own.
- With ECO_REPAIR_MARGIN_NS set (eco3, 1.0 ns), the resizer mends the new logic's slew, load and setup to that margin on placement parasitics, with every start cell and every net that no new cell touches under dont_touch.
- Every start instance is LOCKED around detailed_placement, so only new cells move, and then gets its status back.
- The wires of every net whose pins changed are destroyed, the global route is closed, and the detailed router runs on Metal2 to Metal5. Antenna violations left after it get diodes and another detailed route. Fill and the placement and supply checks follow.
- A patch that the edit cannot apply stops the run with a message naming the line, net, instance or master: a line it cannot read, a net that exists already or is missing, an unknown master, a new load on a port net, a net with other than one driver, and a clock leaf left without a flop. ``make eco_bad_patches`` runs one bad patch of each kind (tests/eco/bad_patches) on the base's routed database and fails if the stage passes or stops with another message. CI runs it after the ECO revisions.

Results
~~~~~~~

Both revisions were built by ``make eco1`` and ``make eco2`` at 4 threads on the base of run r14 (layout of commit f739c1b). Timing is the flow's own, on its extraction at nominal RC. A second run of the database edit at the same thread count wrote the same final.odb, final.def and final.v, byte for byte, for each revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - eco1
     - eco2
   * - Cells added, removed, resized, moved (the stage's count)
     -
     - 41, 8, 0, 0
     - 40, 12, 0, 0
   * - New flops, and new cells in the ECO room
     -
     - 2, 28
     - 2, none asked
   * - Nets rerouted (the stage's count)
     -
     - 68
     - 110
   * - Worst setup slack, func / shift, slow corner
     - +1.032 / +18.301 ns
     - +1.032 / +18.301 ns
     - +1.032 / +18.302 ns
   * - Worst hold slack, slow / fast
     - +0.129 / +0.065 ns
     - +0.129 / +0.065 ns
     - +0.129 / +0.065 ns
   * - Last filter stage's setup slack, ECO room density
     - +6.542 ns, 26.4%
     - +4.911 ns, 27.2%
     - +4.911 ns, 27.2%
   * - New flops' worst setup slack (slow) and hold slack (fast), paths into and out of them
     -
     - +1.339 ns into vertical_overflow, +0.210 ns on its scan path
     - +3.751 ns into flags[4], +0.168 ns on the scan path of low_count_held
   * - Chain lengths
     - 2289 (4), 2288 (4)
     - 2290 (2), 2289 (2), 2288 (4)
     - 2291, 2290 (2), 2289, 2288 (4)
   * - Congested gcells, router and antenna violations, unrouted nets
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Equivalence to the patched RTL
     - proved
     - proved
     - proved

The new flops' slacks were read on eco2's database, which leaves eco1's cells as they were. eco1's new flops joined two leaves of the warp's clock gate (8 and 7 sinks after the change) and chains 1 and 2. Of its 41 new cells, 13 compute bits 17 and 26 of the vertical sum next to the adder, and the rest lie in the room. A buffer carries eight of the new loads of vertical_negative. eco2's flops joined eco leaves of the fit's clock gate and of axi_clk (2 and 5 sinks) and chains 1 and 0. The scan shift, four-state reset, slack floor and leaf checks of tools/checks.mk pass on both revisions, and so does the port buffer check (284 of 284), which ``make eco1`` and ``make eco2`` run on the revision's DEF. Stage times at 4 threads: synthesis 12 to 13 s, netlist patch 19 to 20 s, database edit 19 to 20 s.

Sign-off's design, equiv and frozen checks pass on both revisions (``--only design,frozen,equiv,goals`` with the variant eco1 or eco2). Its frozen check counts the same cells as the stage, so fill is left out, and 81 and 140 nets rerouted, since it also counts the neighbours that the router moved. It takes each new flop for a change of the clock tree, and signoff/eco1.toml and signoff/eco2.toml list them with the leaves they join. cells_moved is bounded at 1% of the start's instances without fill (1,144). The bench and die-area goals need the checks that such a run leaves out.

Setup at the fast corner is not reported by the flow. The flow's equivalence holds scan_en and test_mode at 0, as for the base, so it does not see the reset bypass, which sign-off's equivalence compares.

Checks
------

scripts/check_floorplan.py reads the DEF files of the power grid and placement stages in OpenROAD and holds them and the flow's settings to this page: the outline and its 55%, the macros' names, rows, orientation, grid and overlap, the halos and gaps with no cell inside, the density limits, the pins by edge and their reach, the routing layers (signals and clocks on Metal2 to Metal5), the supply layers (Metal1, Metal5, TopMetal1), and the chains, their lengths, the lockup latch, the synchronizer pairs and the scan enable tree. It fails on any miss, missing file or fact it cannot read, and ``make flow`` runs it after placement. tests/floorplan shows it fail on a die off the frozen outline, a turned macro, a moved pin, a chain that ends on a synchronizer's first stage, a wrong utilization and broken facts.

The flow also fails on an unconstrained endpoint or port (the constraint check of each timing report, in both modes), on an SDC name that matches nothing, on a macro placed outside the core or over another, and on a supply pin on no net.

An early sign-off run on the placed DEF passes its lock, exceptions and constrained checks. Its sdc check passes only where the sign-off configuration gives a budget for every port that the SDC times, so it also needs entries for the scan ports in func (3.2 ns each way) and for the stream, result and AXI ports in shift (their func budgets), which the specification's limits leave out. With those entries the early run gives no failure.

Open points
------------

- The peak search is not held to its planned part of the floorplan, and of the warp only the last filter stage and the output stage are held (see Density limits). The filter's taps sit about 630 um west of the room, which costs wire but no timing on this layout.
