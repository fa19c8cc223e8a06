r01 Trial synthesis and the column count
========================================

The first synthesis of the whole RTL, at commit eb58c83 with ``MATCH_COLUMNS = 17``, counted 94,706 logic cells (buffers and ties aside, as sign-off counts them), 5,351 buffers and ties, 3 clock gates and 18,306 registers, with 1,683,781 um2 of cells and 797,199 um2 of SRAM.

.. code-block:: text

   logic_cells 94706
   buffers_and_ties 5351
   clock_gates 3
   cell_area_um2 1683781.0
   macro_area_um2 797199.0

The plan sets the column count within 4 to 17 to come nearest 105,000 cells. Seventeen columns, the top of the range, give fewer than 105,000, so the parameter stays at 17. Against the plan's estimates, the matching came out smaller (about 45,000 cells for fetch, columns and peak, against 59,000) and the fit larger (about 32,000 against 20,000), because the fit's sweep rates of four and two blocks a cycle need their own multipliers and tables. The block after scan insertion needs 1.95 mm2 of cells, 11% less than the plan's 2.2 mm2, so the outline at 55% is 4529.28 x 1130.22 um rather than about 4,700 x 1,170 um.

The placed run r02 on the same netlist met the placement target with +0.576 ns of worst setup slack in func at the slow corner, all on the SRAM read paths, as the plan's read budget expects.
