r07 Netlist simulations that changed the RTL
============================================

Two runs on netlists found faults that the RTL simulations did not show.

Mutation check on the RTL as synthesis reads it. Sign-off's mutation check reads the RTL with Yosys, writes it back flattened and runs the bench on it. With no mutant on, the workload run failed at its first pixel (``pixel (0, 0) is 4a, expected 45``). The test block cache in match_fetch wrote each strip word through a variable part-select on the left side. The flattened netlist turns that write into a select that starts at a negative bit position, and the simulator reads a partly out-of-range select as zero, so words 1 to 3 of every test row were lost, every block result was wrong and the fit fell back to zero motion. The write now goes through constant slices in a loop of four, with the same logic. At commit 2b24576 the bench passes on that netlist, and the mutation check caught 29 of 30 mutants over all modules and 15 of 20 in control logic (one of each proved equivalent).

Four-state reset simulation of the routed netlist. wrp_tvalid, wrp_tlast, rec_tvalid and rec_tlast were unknown for one cycle after the core reset took effect. These flops run on the warp's gated clock, whose enable is unknown at power-up and was reset by the sequencer at the same edge, so the flops saw their first reset edge one cycle late. At commit d41c8ee the three unit clock gates are held open while the early reset is low.
