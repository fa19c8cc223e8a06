r33 Stepping eco3 and eco4: spares, revision code and a metal-only change
=========================================================================

The next stepping of the 125 MHz part (doc/plan.rst, section Stepping eco3 and eco4) builds two revisions on eco2's routed database. eco3 adds 98 spare modules and the revision code's 16 tie cells, and rebuilds the read logic of ID bits 7:0 so that every bit reads a pair net. eco4 flips revision bit 0 and lowers the low-weight threshold from 16 to 12 blocks in metal alone. The figures below come from ``make eco3 eco4`` at commit 599b59a with the default 8 threads. The commits after it up to the sign-off run (r34) add reports and documents and change no build input.

Spare insertion
---------------

The step (flow/spares.tcl) takes eco2's final database, removes the fill, and sets the modules on the grid with every start cell locked. Its first form kept only the grid points that were clear, which gave 86 modules of 14 cells (1,204 cells). The spare check then failed on reach: a flop of the warp's output stage in the ECO room lay 304.6 um from the nearest module centre, over the mapping's 300 um. Points on a blockage or the room now move up to 100 um to a clear place at least 150 um from every other module, which gives 98 modules, and the module dropped its second NAND2 to keep the count near 1% (13 cells, 1,274 in all). The revision code's pairs take free sites in one row next to the read data flops, each pair abutting.

.. code-block:: text

   modules 98
   spare_cells 1274
   revision_cells 16
   start_cells_moved 0

Netlist patch and ECO stage of eco3
-----------------------------------

Three faults stopped the first patches, and each was mended in the script rather than by hand.

- eco3's synthesis named 18 registers of the warp's row counter with another kind suffix (``row_x[0]$_DFFE_PP_`` in place of ``row_x[0]$_SDFFE_PP0P_``), so the patch found no pair for them. A register whose name differs only in that suffix now keeps the layout's name.
- The tie cells' outputs count as constants in the random vectors, so only the two bits whose value changes got read logic, with fresh tie cells (DR-15). The patch now treats the revision code's cells as sources of their own, and all eight read data bits are rebuilt on the pair nets.
- The rebuilt read multiplexer loaded one address decode net with 11 new pins, past the one fanout buffer that the ECO stage allowed. Loads past one buffer now split over several, west to east. eco1 and eco2 never reached that case, and they rebuild byte for byte (make compare_release, 12 of 12 against r30's build).

.. code-block:: text

   changed_pins 8            new_cells 82      deleted_cells 74
   cells_added 89            cells_removed 74  cells_moved 0      nets_rerouted 229

The 89 added cells are the 82 gates of the read logic and 7 fanout buffers. With the spares and the revision code, eco3 adds 1,379 cells to eco2, against the bound of 1,386.

Netlist patch, mapping and metal-only stage of eco4
---------------------------------------------------

eco4's patch writes the flip of bit 0 as one connection, because moving the input of the read gate from pair 0's tie-low to its tie-high gives the new value at the read data flop. The low-weight compare first changed only the hold flop: its new decode differs from the old one in 5 of 65,536 random vectors there and in none at FLAGS bit 4, so the patch left the flag's set on the old decode. The equivalence stage would have failed it. A stepping's patch now draws 16,384 further vectors that repeat the decode's inputs where the change shows, and with them both flops change.

.. code-block:: text

   changed u_register_file.s_axi_rdata\[0\]$_DFFE_PP_/D by moving eco3_cell_26/B2 from revision_pair_0_low to revision_pair_0_high
   changed u_fit_solver.low_count_held$_DFF_P_/D
   changed u_register_file.flags\[4\]$_DFF_PP0_/D
   new_cell sg13g2_and3_1 1   new_cell sg13g2_nand2_1 1   new_cell sg13g2_nand2b_1 1   new_cell sg13g2_nor4_1 1
   deleted_cells 2

The mapping (scripts/eco_map_spares.py) reused the deleted NOR4 and NAND2B in place, put the NAND2 on a spare 122 um away, and built the AND3 from a spare NAND2, inverter and NOR2 of modules 02_01 and 02_02. It wrote 21 connections and no cell. The metal-only stage first stopped twice. Pair 0's tie-low was left with its driver alone, and its guides without a wire broke the antenna check, so a net left with its driver alone now leaves the gate's output open. The stage's own limit check then found no parasitics, since no cell was placed, so the mode estimates them from the placement.

.. code-block:: text

   cells_added 0   cells_removed 0   cells_moved 0   nets_rerouted 17
   LAYER 8/0 Metal1: 4 shapes removed, 8 added
   LAYER 10/0 Metal2: 80 shapes removed, 77 added
   LAYER 19/0 Via1: 4 shapes removed, 8 added
   LAYER 29/0 Via2: 30 shapes removed, 29 added
   LAYER 30/0 Metal3: 89 shapes removed, 102 added
   LAYER 49/0 Via3: 18 shapes removed, 28 added
   LAYER 50/0 Metal4: 59 shapes removed, 77 added
   LAYER 66/0 Via4: 12 shapes removed, 14 added
   LAYER 67/0 Metal5: 22 shapes removed, 29 added
   layers_changed 9

The layer lines come from scripts/compare_layers.py on eco3's and eco4's GDS, which also found every cell instance other than vias the same. The change therefore needs the nine masks from Metal1 to Metal5.

Timing
------

The flow's extraction gives the same block figures on eco2, eco3 and eco4: setup +1.032 ns in func and +18.301 ns in shift at slow, hold +0.129 ns at slow and +0.065 ns at fast. ``make endpoints`` read the touched flops on each layout (setup at slow, hold at slow and fast, in ns).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - eco2
     - eco3
     - eco4
   * - low_count_held
     - 4.025, 1.034, 0.389
     - 4.023, 1.034, 0.389
     - 4.509, 0.739, 0.255
   * - flags[4]
     - 3.751, 0.688, 0.274
     - 3.745, 0.695, 0.277
     - 4.230, 0.674, 0.269
   * - s_axi_rdata[0]
     - 4.275, 0.774, 0.303
     - 3.669, 1.029, 0.383
     - 3.681, 1.029, 0.383
   * - s_axi_rdata[5], the worst read bit
     - 4.244, 0.840, 0.330
     - 3.665, 1.081, 0.426
     - 3.665, 1.078, 0.425
   * - s_axi_rdata[31:8], worst
     - 4.119, 0.703, 0.259
     - 3.877, 0.703, 0.259
     - 3.877, 0.703, 0.259

The read data bits lose up to 0.61 ns of setup in eco3, because the rebuilt read multiplexer and its fanout buffers sit on the address decode that all 32 bits share. Every read path keeps more than 3.6 ns. The spare gates of eco4 lengthen no path past eco2's margin.

Checks
------

- The spare check (scripts/check_spares.py) passes 30 of 30 on both layouts: 98 modules of 13 cells, median spacing 197.7 um, every standard cell within 259.7 um of a module centre (96.5% within 150 um), no spare in the ECO room or a macro keep-out, the largest tie net at 8 pins, eight abutting pairs within 108.96 x 3.78 um, and the code read 0x02 on eco3 and 0x03 on eco4 from the cells that drive loads.
- The equivalence stage proved both routed netlists equal to their patched RTL. The port buffers pass 284 of 284 on both.
- The benches of eco3 and eco4 (lock, design and bench of sign-off) pass 16 of 16 each.
- make eco_bad_patches passes 8 of 8, with metal_new_cell and metal_fanout stopping the metal-only mode. A third case joined a gate input at the die's west edge to a net driven 4.5 mm east, to make the mode stop on an antenna diode. The router routed it without a violation, since the driver's diffusion raises the allowed ratio, and the stage passed, so the case is not kept. The mode's antenna stop has not been seen to fire.
