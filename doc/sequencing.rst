Sequencing and register crossings
=================================

``tile_sequencer`` takes one tile pair at a time through the reference load, matching, the fit and the warp. It owns the read port of the reference banks, starts each unit, aborts a pair whose framing fails, drops it once both of its tiles have been taken in, and raises the clock enables of the matching unit, the fit and the warp. It also holds the core's half of the registers: the configuration latched for the pair, STATUS, the LAST registers and the events that the register file counts. ``reference_store`` and ``test_store`` take in the two streams and hold the banks and strip buffers. ``register_file`` runs on axi_clk.

This page gives the cycle counts and the rules that the units and the bench rely on. What is visible at the ports and registers is defined in :doc:`interface`.

Phases
------

The sequencer has one state for each phase, and two one-cycle arming states that raise a unit's clock enable ahead of its start pulse.

.. list-table::
   :header-rows: 1

   * - Phase
     - Runs
     - Ends
   * - IDLE
     - nothing
     - ENABLE is 1: CONF_THRESHOLD and CUTOFF_MULTIPLE are latched for the pair and ``load_start`` is pulsed
   * - LOAD
     - reference stream into the banks
     - the reference tile's tlast has been written
   * - MATCH_ARM
     - matching and fit clocks on
     - one cycle, then ``match_start``
   * - MATCH
     - matching; the fit takes the block results
     - ``match_done``
   * - FIT
     - the fit
     - ``fit_done``
   * - WARP_WAIT
     - the previous pair's warp finishing its output
     - ``warp_busy`` is low
   * - WARP_ARM
     - warp clock on
     - one cycle, then ``warp_start``
   * - WARP
     - the warp reading the banks
     - ``warp_reads_done``
   * - DRAIN
     - a bad pair waiting for its test tile's tlast
     - the drop

The warp's pipeline drain and its record run on after ``warp_reads_done``, while the sequencer is already in IDLE or loading the next reference tile. WARP_WAIT therefore only waits when the downstream has held back the previous pair's pixels or record for longer than the next pair's load, matching and fit.

Cycle counts
~~~~~~~~~~~~

With the reference stream never stalling, these are the sequencer's own cycles, counted from the cycle in which the named signal is high.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``warp_reads_done``
     - ``load_start``
     - 2
   * - ``load_start``
     - first beat accepted (ref_tready high)
     - 1
   * - last beat accepted
     - ``ref_tile_end``
     - 2
   * - ``ref_tile_end``
     - ``match_start``
     - 2
   * - ``fit_done``
     - ``warp_start``
     - 3, when the warp is idle

From ``warp_reads_done`` to the next ``match_start`` is 2,054 cycles, 2,048 beats and 6 cycles of sequencing. The tile period in steady state is these 2,054 cycles plus matching (``match_start`` to ``match_done``), the fit (to ``fit_done``), 3 cycles to ``warp_start``, and the warp up to ``warp_reads_done``.

Configuration
~~~~~~~~~~~~~

The sequencer copies CONF_THRESHOLD and CUTOFF_MULTIPLE into its own flops in the IDLE cycle that starts the pair, and the fit reads only these copies. A write to either register during a pair therefore applies from the next pair on, and so does a register reset. ENABLE is sampled only in IDLE, so clearing it lets the pair in progress run to its record or its drop.

Bank port
---------

Each reference bank has its own enable, write, address and data flops, placed against the macro, and a capture flop on every bit of A_DOUT. A read therefore takes three edges: the requester's flop drives ``bank_read`` and ``bank_address`` in cycle t, the macro flops take them at the end of t, the macro reads at the end of t + 1 and the capture flops take A_DOUT at the end of t + 2, so ``bank_data`` holds the words in t + 3. A_DOUT holds until the macro's next read, so ``bank_data`` holds too.

- ``warp_select`` is a flop of the sequencer, high in WARP_ARM and WARP. It selects the warp's read request, else the matching unit's.
- The load path writes beat b one cycle after it was accepted: its low word into bank 2 ((b div 16) mod 4) and its high word into the next bank, both at address 16 (b div 64) + (b mod 16). Loads and reads never meet, because the load runs only in LOAD.
- ``warp_select`` falls on the edge that ends the cycle of ``warp_reads_done``. The warp's last read has reached the macro flops by then, and the first write of the next tile reaches them three cycles later.

The data flops of the four banks that take the low word hold the same value, and so do the four that take the high word. Synthesis must keep them apart, because each set sits at its own macro.

Test strips
-----------

The test store writes each beat as two words on two cycles into the strip buffer of its strip: beat b of strip k goes to S(k mod 2) at address 2 (b mod 256), then 2 (b mod 256) + 1. tst_tready is a flop that is never high in two cycles in a row. While a tile is loading it is high only when the buffer of the next beat is free, and while a tile is being dropped it does not wait for a buffer.

- A buffer is free until the last word of a strip has been written into it. ``strip_full[s]`` then rises, three cycles after the strip's last beat was accepted, in the cycle in which the macro writes that word, so any read that it allows reaches the macro after the write.
- ``strip_release[s]`` clears ``strip_full[s]`` at the edge that ends its cycle, and the buffer may take the next strip's first beat on the next cycle that tst_tready allows.
- The next tile starts at once after a good tile's tlast. Its strips 0 and 1 load as soon as matching has released strips 6 and 7, which is during the last block row of matching and then the fit and the warp. Strip k + 2 loads as soon as strip k has been released.
- The strip read port has the bank port's latency of 3. Each buffer has its own capture flops, and ``strip_data`` is a 2:1 multiplexer after them, because the two macros sit on opposite edges. Its select is the ``strip_select`` of the read, delayed by two flops.

Pairing and drops
-----------------

Each store counts the beats of its tile and judges the framing as the interface specification says. The reference store reports ``ref_framing_error`` on an early tlast, or on beat 2,047 without tlast, and ``ref_tile_end`` at the tlast. The test store keeps a framing flag, ``test_tile_bad``, for its current tile.

The test store can be a tile ahead of the sequencer, because the next tile loads during the fit and the warp. It also keeps the parity of its tile's index, and the sequencer takes ``test_tile_bad`` as its own pair's only while that parity equals bit 0 of the sequence number. It cannot be two tiles ahead: a good tile needs matching to release its strips, and a bad tile stops after its tlast (below).

A pair becomes bad at the first framing error of either tile. The sequencer then pulses ``pair_abort`` once, with ``match_abort`` and ``fit_abort`` if the pair is in MATCH.

- In LOAD, the reference tile is taken in through its tlast whatever its framing, and the sequencer goes to DRAIN at its end.
- On ``pair_abort``, the test store clears both ``strip_full`` flags, stops writing and takes the rest of the tile in and drops it through its tlast, still judging its framing.
- A test tile that ends with a framing error, or after an abort, is held after its tlast (``test_tile_held``) and tst_tready stays low. A good tile is never held.
- In DRAIN, once the test tile is held, the sequencer drops the pair: it pulses ``pair_drop``, raises the drop event with {``test_tile_bad``, reference error} as its flags, and counts the pair's sequence number. The test store then starts the next tile.

Every pair that reaches FIT had both tiles well framed: matching cannot finish before the test tile's last strip is full, which needs its tlast beat. The warp is therefore never aborted. The last strip of a tile whose beat 2,047 lacks tlast may show full for up to two cycles before the abort clears it, which is harmless because matching is stopped with it.

.. list-table::
   :header-rows: 1

   * - Case
     - Found
     - Aborted
     - Dropped
   * - Early tlast on the reference
     - at that beat, in LOAD
     - test store
     - when the test tile is held
   * - Beat 2,047 without tlast on the reference
     - at that beat; the rest is dropped up to tlast
     - test store
     - after both tlasts
   * - Early tlast on the test tile
     - at that beat, in LOAD or MATCH of its pair, or when its pair starts
     - test store, and matching and fit if in MATCH
     - after the reference tile's tlast
   * - Beat 2,047 without tlast on the test tile
     - at that beat, in MATCH
     - matching, fit, test store
     - after the test tile's tlast

The sequence number is kept in the sequencer. It is passed to the warp at ``warp_start``, and counts up on ``warp_start`` and on every drop.

Registers and crossings
-----------------------

axi_clk rises with every other rising edge of clk, so each path between the domains is a synchronous path of 8 ns, timed by STA. No signal crosses through a synchronizer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Source
     - Reset
   * - ``enable_setting``, ``conf_threshold_setting``, ``cutoff_multiple_setting``
     - axi_clk to clk
     - register flops
     - the register domain's sync_rst_n, through D
   * - ``status_busy``, ``last_a0`` to ``last_b2``, ``last_inliers``, ``last_fit_cycles``
     - clk to axi_clk
     - sequencer flops
     - the core's sync_rst_n, through D
   * - ``record_event``, ``drop_event``, and ``event_flags`` or, from eco3 on, ``record_flags`` and ``drop_flags``
     - clk to axi_clk
     - sequencer flops
     - none, see below
   * - ``low_count_event``, in revision eco2
     - clk to axi_clk
     - the fit's pass-end decode and its hold flop
     - none, see below

- The register file reads the core values through its read multiplexer straight into ``s_axi_rdata``, with no copy on axi_clk.
- STATUS BUSY is high from the cycle after ``load_start`` until the cycle after the phase has returned to IDLE and the warp is idle.
- The sequencer watches the record at the ports. The flops ``watch_valid`` and ``watch_last`` copy the handshake and tlast of rec_* every cycle. From eco3 on, the LAST registers take all of the record's values in the cycle after the transfer of word 7, from the warp engine's copy of the tile (a0 to b2 and the inlier count), which holds from the warp's start to the next start, and the next start waits for the record's last word. ``watch_status`` copies rec_tdata bits 1:0 for the record's flags. LAST_FIT_CYCLES takes the fit's cycle count, latched at ``warp_start``, in the same cycle. In the base, eco1, eco2 and the speed grade, ``watch_data`` copies rec_tdata, and each word updates its own LAST register one cycle after its transfer, so a record held part-way mixes two tiles in the LAST registers.
- The record event rises two cycles after the transfer of record word 7 and the drop event in the cycle after the drop. Each is held for exactly two clk cycles, so exactly one axi_clk edge sees it. From eco3 on, each event brings its own flags: ``record_flags`` holds the record's word 7 bits 1:0 (FIT_ABORTED, FIT_DEGENERATE) and ``drop_flags`` the drop's {TST_FRAMING, REF_FRAMING}, so a record and a drop that one axi_clk edge samples both set their flags. In the base, eco1, eco2 and the speed grade one register, ``event_flags``, holds whichever came last, with the record winning a tie, and the register file applies it to both events.
- The event flops have no reset. Their triggers are held at 0 during a core reset, so they clear within two cycles, and an event raised just before the reset still reaches the register file whole. A record whose last word is accepted on the edge at which the core enters reset is still counted, because ``watch_valid`` takes rst_n, which falls only after that edge, through D.
- The sticky flags and the counters sit on axi_clk. A set and a clear of one flag in the same cycle leave it set.
- In revision eco2 the fit raises ``low_count_event`` for each pass that ends with fewer than 16 blocks of nonzero weight, in the cycle in which the pass ends and in the next (robust affine fit, section Low weight count event), and the register file sets FLAGS bit 4 from it. It goes from the fit to the register file directly, not through the sequencer. Its first cycle is decoded from the fit's step, running, weight sum and weight count flops and from fit_abort, so that path is timed like the other crossings, as a synchronous path of 8 ns into the flag. Its second cycle comes from the flop ``low_count_held``, which has no reset for the reason given above for the event flops: the decode is 0 in a core reset, and an event raised before the reset still reaches the register file whole.
- The fit's pass_end and pass_weight_count outputs are left open at the top in every revision, so synthesis removes their flops. Revision eco2 does not use them.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

``s_axi_awready`` and ``s_axi_wready`` are one flop. It rises in the cycle after both valids are seen with no response waiting, and the write is done at the edge that ends that cycle, when both valids are still high. ``s_axi_arready`` is high whenever no read data waits, and the read data is taken at the acceptance edge. Responses are always OKAY, so ``s_axi_bresp`` and ``s_axi_rresp`` are tied to 0.

Resets inside
-------------

Each domain's ``reset_sync`` gives two resets. rst_n, from its third flop, goes to the asynchronous clears. sync_rst_n, from its second flop, is one cycle earlier and goes to the flops that drive an output port or that the other domain reads, which take it through D. Both kinds of flop therefore enter reset at the same edge, the third rising edge after the reset port falls, and leave it at the third rising edge after the port rises. Every module with flops of the second kind has a ``sync_rst_n`` input: ``reference_store``, ``test_store``, ``tile_sequencer``, ``fit_solver``, ``warp_engine`` with ``warp_output``, and ``register_file``.

Core reset
~~~~~~~~~~

- The phase returns to IDLE, the sequence number to 0 and both beat counters to 0. The test store's parity and strip flags are cleared. The matching unit, the fit and the warp are reset with it, and their clock enables are held on.
- ref_tready, tst_tready, wrp_tvalid, rec_tvalid, STATUS and the LAST registers are 0 from the edge at which the core enters reset. A beat accepted on that edge belongs to the dropped tile.
- The configuration copies keep their values and are overwritten at the next pair's start.
- After the reset the sequencer starts a pair as soon as ENABLE is 1, and the test store takes beats at once. tst_tready is high in the first cycle after the reset.

Register reset
~~~~~~~~~~~~~~

- Every register returns to its reset value, so ENABLE becomes 0. The AXI outputs are low from the axi_clk edge at which the domain enters reset, and s_axi_arready is high again in the first cycle after it.
- The core keeps the configuration that it latched and finishes the pair in progress. Events that arrive while the register file is in reset are not counted.

Clock gating
------------

The sequencer drives one enable flop for each gated unit. The flops are set by the core reset, so that every unit is clocked through its reset, including the flops that take their reset through D. Each gate has scan_en on its test enable.

The top holds each gate open while sync_rst_n is low, ahead of the sequencer's enable flops, so a unit whose clock was off, or whose enable is still unknown at power-up, sees the reset edge together with the rest of the domain. Its flops that take sync_rst_n through D then clear at the same edge as its other flops.

.. list-table::
   :header-rows: 1

   * - Gate
     - Units
     - Enable is high
   * - ``u_match_clock_gate``
     - ``match_fetch``, the columns, ``match_peak``
     - in MATCH_ARM and MATCH, in the cycle after each cycle of ``match_busy``, and with ``match_abort``
   * - ``u_fit_clock_gate``
     - ``fit_solver``
     - in MATCH_ARM, MATCH and FIT, in the cycle after each cycle of ``fit_busy``, and with ``fit_abort``
   * - ``u_warp_clock_gate``
     - ``warp_engine``
     - in WARP_ARM and WARP, and in the cycle after each cycle of ``warp_busy``

The enable rises with the arming phase, one cycle before the start pulse. Because it follows the unit's busy flag with one cycle of delay, the unit always sees one more edge after its busy flag falls, which clears a done pulse given in the same cycle. The fit is clocked through matching, since it takes each block result as it is made and starts on the 64th.

Verification
------------

``make -f tests/unit/core/Makefile`` runs three benches in the four-state simulator from the repository root.

- ``register_file_tb`` checks the register map, byte strobes, the AXI4-Lite handshakes, events at both phases of axi_clk and the register reset, including the AXI outputs in the first cycle of the reset and an access in the first cycle after it.
- ``stores_tb`` runs the two stores and the sequencer against models of the other units through good and badly framed tiles, drops and two core resets. One of the resets enters on the edge that takes the last record word, which is still counted.
- ``reset_tb`` runs the whole block with the kit's SRAM and cell models. It lowers each reset input for its minimum time, twice for axi_rst_n and four times for rst_n, at both phases of s_axi_awready and tst_tready, with a pixel waiting on wrp_tready and with the last record word waiting on rec_tready. In the first cycle in which the asynchronously cleared flops are in reset it expects ref_tready, tst_tready, s_axi_awready, s_axi_wready, s_axi_arready, wrp_tvalid and rec_tvalid low. In the first cycle after each reset it offers a transfer and checks that it is taken once and acted on. The pairs are identical tiles, so every complete pair must return the reference tile, zero parameters and 64 inliers.
