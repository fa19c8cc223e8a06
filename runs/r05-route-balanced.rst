r05 Routed layout with balanced clocks
======================================

Run r04 repaired hold on the placement's wire estimates only. Its extracted timing showed axi_clk 0.21 ns behind clk at the crossing registers, where the estimates had 0.04 ns, and the fast-corner hold margin shrank to +0.029 ns. r05 balances axi_clk on a trial global route and repairs hold a second time on the global routes, before detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Setup WNS, func, slow
     - +1.063 ns
     - +0.998 ns
   * - Hold, func, slow and fast
     - +0.064 / +0.029 ns
     - +0.107 / +0.015 ns
   * - axi_clk behind clk at the crossings, slow
     - 0.21 ns
     - 0.108 ns
   * - Router violations, antennas, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - Cell area with SRAMs
     - 2,853,497 um2
     - 2,861,689 um2

One global-route edge at the south-east corner of S0, where the test stream's wires turn west, is one track over the share kept for pin access but still has free tracks. After extraction the SRAM clock pins lead their flops by 0.43 to 0.52 ns at slow and 0.18 to 0.23 ns at fast, close to the plan's 0.5 ns. The weakest hold is +0.015 ns at fast, on scan_in[1] into the first flop of its chain. These figures are the flow's own extraction; sign-off extracts again.
