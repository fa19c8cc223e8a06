Cherkasy-REG interface
======================

Cherkasy-REG takes a reference tile and a test tile of 128 x 128 pixels on two input streams, measures how far each of the 64 test blocks has moved, fits a six-parameter affine to the displacements and sends the reference tile, resampled through the fit, on an output stream. A record of the fit follows each warped tile. Registers behind an AXI4-Lite slave hold the configuration and report status.

This document gives what is seen at the ports and registers. The arithmetic that decides each warped pixel and record word is in the plan (:doc:`plan`), and the Python reference model follows it bit for bit.

The block has three released revisions. The base is the design as first built. Revision eco1 is the base with the warped pixels rounded half up and saturated at 255 instead of truncated. Revision eco2 is eco1 with a sticky flag in FLAGS bit 4 that records a fit pass with too few blocks of nonzero weight. The next stepping adds two revisions. Revision eco3 is eco2 with a revision code in the ID register and with two faults of the core's register values mended, and revision eco4 is eco3 with the next code and a lower threshold for the flag. The speed grade cherkasy_reg_143 has the function of eco2. Ports, streams and every other register are the same in all of them. Where the revisions differ, this document names them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - Core clock, 125 MHz
   * - rst_n
     - in
     - 1
     - clk
     - Core reset, active low
   * - axi_clk
     - in
     - 1
     -
     - Register clock, 62.5 MHz, clk divided by two with rising edges aligned to every other rising edge of clk
   * - axi_rst_n
     - in
     - 1
     - axi_clk
     - Register reset, active low
   * - ref_tdata
     - in
     - 64
     - clk
     - Reference tile beat
   * - ref_tvalid, ref_tlast
     - in
     - 1 each
     - clk
     - Reference beat valid, last beat of the tile
   * - ref_tready
     - out
     - 1
     - clk
     - Reference beat accepted
   * - tst_tdata
     - in
     - 64
     - clk
     - Test tile beat
   * - tst_tvalid, tst_tlast
     - in
     - 1 each
     - clk
     - Test beat valid, last beat of the tile
   * - tst_tready
     - out
     - 1
     - clk
     - Test beat accepted
   * - wrp_tdata
     - out
     - 8
     - clk
     - Warped pixel
   * - wrp_tvalid, wrp_tlast
     - out
     - 1 each
     - clk
     - Pixel valid, last pixel of the tile
   * - wrp_tready
     - in
     - 1
     - clk
     - Pixel accepted downstream
   * - rec_tdata
     - out
     - 32
     - clk
     - Tile record word
   * - rec_tvalid, rec_tlast
     - out
     - 1 each
     - clk
     - Word valid, last word of the record
   * - rec_tready
     - in
     - 1
     - clk
     - Word accepted downstream
   * - s_axi_awaddr, s_axi_araddr
     - in
     - 12 each
     - axi_clk
     - Write and read byte address
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1 each
     - axi_clk
     - Write address handshake
   * - s_axi_wdata, s_axi_wstrb
     - in
     - 32, 4
     - axi_clk
     - Write data and byte strobes
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1 each
     - axi_clk
     - Write data handshake
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - axi_clk
     - Write response
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1 each
     - axi_clk
     - Read address handshake
   * - s_axi_rdata, s_axi_rresp
     - out
     - 32, 2
     - axi_clk
     - Read data and response
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1 each
     - axi_clk
     - Read data handshake
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan clock
     - Scan chain inputs and outputs
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable
   * - test_mode
     - in
     - 1
     -
     - Test mode, which hands both resets to the tester

Every input is sampled on the rising edge of its clock and every output changes only after a rising edge. In functional operation test_mode and scan_en are held at 0. scan_out is 0 in the RTL. The scan chains are inserted in the layout, where scan_out shows the last flop of its chain in every mode, so it is defined only in scan shift.

Streams
-------

All four streams follow the AXI4-Stream valid and ready rules. A transfer takes place in a cycle where tvalid and tready are both high. Once tvalid is high on an output, it stays high and tdata and tlast hold until the transfer. The block never waits for an input's tvalid before raising tready, and it accepts an input beat whenever tready is high, so the source may raise or drop tvalid at any cycle.

Pixel beats
~~~~~~~~~~~

A tile is 128 rows of 128 pixels, 8 bits each, sent in raster order as 2,048 beats of 64 bits, 16 beats a row. Beat b (0 to 2,047) carries row y = b div 16 and pixels x = 8 (b mod 16) to 8 (b mod 16) + 7, pixel x in bits 8 (x mod 8) + 7 to 8 (x mod 8). tlast is high on beat 2,047 alone.

The reference stream accepts a beat in every cycle of a reference load. The test stream fills two strip buffers of 16 rows and writes each beat as two words, so tst_tready is high at most every other cycle. The test stream takes only strips 0 and 1 of a tile (512 beats) before its pair's matching begins, which needs the pair's whole reference tile, so the reference source must not wait for the test stream to finish a tile.

Framing
~~~~~~~

Each input stream counts its beats from the first beat after reset or after the last tlast. A tile is well framed when tlast arrives on its 2,048th beat.

- Early tlast: tlast arrives on beat k < 2,047. That beat ends the tile, which is marked bad.
- Late tlast: beat 2,047 arrives without tlast. The tile is marked bad, and every further beat is accepted and discarded up to and including the next beat with tlast.

The n-th reference tile after reset is paired with the n-th test tile after reset. A pair in which either tile is bad is dropped: it produces no warped pixels and no record, it consumes its sequence number, it raises the framing flag of the stream that was bad, and it increments DROP_COUNT. Both streams then carry on with the next pair. A pair is dropped only after both of its tiles have been taken in through their tlast. DROP_COUNT and the framing flags change at an axi_clk edge 2 to 5 clk cycles after the later tlast is transferred.

Warped pixels
~~~~~~~~~~~~~

For each tile pair that is not dropped, 16,384 warped pixels leave on wrp_tdata in raster order (x fastest), one per transfer, with wrp_tlast on the last. The value of each pixel is given by the plan. The record follows the last pixel.

The last step of each pixel's value differs between the revisions (warp engine, section Output byte). With V the exact filter sum in units of 2^-18, the base sends 0 for a negative V and otherwise floor(V / 2^18) mod 256, so results of 256 and more wrap. Revisions eco1 to eco4 and the speed grade send min(255, max(0, floor((V + 2^17) / 2^18))). The timing of the stream is the same in all revisions.

Record
~~~~~~

The record is eight 32-bit words on rec_tdata, word 0 first, with rec_tlast on word 7. The record of a tile is never sent before the tile's last pixel has been accepted.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:0
     - a0, signed, in 2^-16 pixel
   * - 1
     - 31:0
     - a1, signed, in 2^-24 pixel per pixel
   * - 2
     - 31:0
     - a2, signed, in 2^-24 pixel per pixel
   * - 3
     - 31:0
     - b0, signed, in 2^-16 pixel
   * - 4
     - 31:0
     - b1, signed, in 2^-24 pixel per pixel
   * - 5
     - 31:0
     - b2, signed, in 2^-24 pixel per pixel
   * - 6
     - 6:0
     - Inlier count, the blocks of nonzero weight in the last pass (0 to 64); bits 31:7 are 0
   * - 7
     - 31:16
     - Sequence number of the pair, counted from 0 after a core reset, dropped pairs included
   * - 7
     - 1
     - Fit aborted: a pass ended with a weight sum of zero and the fit stopped there
   * - 7
     - 0
     - Fit degenerate: a pass kept the previous parameters because its matrix was singular or it had fewer than three blocks of nonzero weight
   * - 7
     - 15:2
     - 0

The motion of the fit is u(x, y) = a0 / 2^16 + (a1 (x - 63.5) + a2 (y - 63.5)) / 2^24 and v(x, y) = b0 / 2^16 + (b1 (x - 63.5) + b2 (y - 63.5)) / 2^24, in pixels. The warped pixel (x, y) is taken from the reference at (x + u, y + v).

Registers
---------

The register file sits on axi_clk. Addresses are byte addresses, and bits 1:0 of an address are ignored. A write to a read-only or unmapped address is accepted and has no effect, and a read of an unmapped address returns 0. Every response is OKAY. Byte strobes apply byte by byte to the read-write registers and to FLAGS, whose bits are cleared only by a write with s_axi_wstrb[0] high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - by revision
     - Identification word. Bits 31:8 read 0x435247, and bits 7:0 are the revision code (section Identification).
   * - 0x004
     - CONTROL
     - RW
     - 0x00000000
     - Bit 0 ENABLE: the core may start a new tile pair. Bits 31:1 read 0.
   * - 0x008
     - CONF_THRESHOLD
     - RW
     - 0x00000100
     - Bits 15:0: the confidence that a block needs to take part in the fit. Bits 31:16 read 0.
   * - 0x00C
     - CUTOFF_MULTIPLE
     - RW
     - 0x00000040
     - Bits 7:0: the Tukey cutoff as a multiple of the weighted mean absolute residual, unsigned with 4 fractional bits (0x40 is 4.0). Bits 31:8 read 0.
   * - 0x010
     - STATUS
     - RO
     - 0x00000000
     - Bit 0 BUSY: the core is within a tile pair, from the start of its reference load to its last record word or its drop. A read accepted after one that returned BUSY 0 sees the pair counted in TILE_COUNT or DROP_COUNT. Bits 31:1 read 0.
   * - 0x014
     - FLAGS
     - RW1C
     - 0x00000000
     - Sticky flags, each cleared by writing 1. Bit 0 REF_FRAMING, bit 1 TST_FRAMING, bit 2 FIT_DEGENERATE, bit 3 FIT_ABORTED. Bit 4 is LOW_WEIGHT_COUNT in the revisions that have the flag (section Identification), and elsewhere it is reserved and reads 0. Bits 31:5 read 0.
   * - 0x018
     - TILE_COUNT
     - RO
     - 0x00000000
     - Records sent since the register reset, modulo 2^32
   * - 0x01C
     - DROP_COUNT
     - RO
     - 0x00000000
     - Pairs dropped since the register reset, modulo 2^32
   * - 0x020
     - LAST_A0
     - RO
     - 0x00000000
     - Record word 0 of the last record sent
   * - 0x024
     - LAST_A1
     - RO
     - 0x00000000
     - Record word 1 of the last record sent
   * - 0x028
     - LAST_A2
     - RO
     - 0x00000000
     - Record word 2 of the last record sent
   * - 0x02C
     - LAST_B0
     - RO
     - 0x00000000
     - Record word 3 of the last record sent
   * - 0x030
     - LAST_B1
     - RO
     - 0x00000000
     - Record word 4 of the last record sent
   * - 0x034
     - LAST_B2
     - RO
     - 0x00000000
     - Record word 5 of the last record sent
   * - 0x038
     - LAST_INLIERS
     - RO
     - 0x00000000
     - Record word 6 of the last record sent
   * - 0x03C
     - LAST_FIT_CYCLES
     - RO
     - 0x00000000
     - Bits 15:0: the clk cycles of the last sent tile's fit, from the 64th block result to the sixth pass's parameters. Bits 31:16 read 0.

STATUS and the LAST registers belong to the core. They read 0 while the core is in reset, and they keep their values through a register reset. FIT_DEGENERATE and FIT_ABORTED are set from record word 7 when a record is sent, together with the increment of TILE_COUNT. The framing flags and DROP_COUNT change when a pair is dropped. Each event sets only its own flags. The LAST registers, LAST_INLIERS and LAST_FIT_CYCLES included, take all of a record's values together when its word 7 is sent, no later than TILE_COUNT counts the record, so while a record is held part-way they still show the record before it.

The base, eco1, eco2 and the speed grade break the last two rules, and the integration notes give what they do instead (section Faults of the released revisions).

Identification
~~~~~~~~~~~~~~

ID is a constant of each revision and of the speed grade. A register reset leaves it as it is, and a write to it has no effect. Bits 7:0 are the revision code, which the chip's software reads to tell the revisions apart. The table also gives the threshold of LOW_WEIGHT_COUNT, the number of blocks of nonzero weight below which a pass sets FLAGS bit 4.

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - LOW_WEIGHT_COUNT threshold
   * - base
     - 0x43524701
     - none, bit 4 reads 0
   * - eco1
     - 0x43524701
     - none, bit 4 reads 0
   * - eco2
     - 0x43524701
     - 16
   * - cherkasy_reg_143
     - 0x43524701
     - 16
   * - eco3
     - 0x43524702
     - 16
   * - eco4
     - 0x43524703
     - 12

The base, eco1, eco2 and the speed grade read the same word, so software cannot tell them apart from ID.

Low weight count flag
~~~~~~~~~~~~~~~~~~~~~

In the revisions that have it, FLAGS bit 4 (LOW_WEIGHT_COUNT) is set when a pass of the fit ends with fewer blocks of nonzero weight than the revision's threshold (section Identification). Every pass that ends counts, pass 0 included, and each is judged on its own weight count.

- The fit runs passes 0 to 5 for every pair that reaches it, unless a pass ends it early (below). Pass 0 weights only the blocks whose confidence reaches CONF_THRESHOLD, so a tile with fewer such blocks than the threshold sets the flag in pass 0.
- A pass that ends its weight sweep with a weight sum of 0 ends the fit early, with FIT_ABORTED. That pass has 0 blocks of nonzero weight, so it sets the flag. The passes that do not run raise nothing.
- A degenerate pass, whose parameters are kept, still counts with its own weight count.
- The flag can be set while the record's inlier count (word 6) reaches the threshold, because the inlier count is that of the last pass alone.
- A dropped pair never sets the flag, because its fit never completes a pass.

A pass ends at the clk edge that ends its last step (robust affine fit, section Low weight count event, gives the cycles). The pass-end event is high in the clk cycle that ends at that edge and in the next one, so the flag is set either at that edge or at the next clk edge, whichever is also an axi_clk edge. A read accepted at the edge that sets the flag still returns the old value, and a read accepted at any later edge returns 1. A pass ends long before its pair's record, so the flag already shows every pass of a pair when the pair's record increments TILE_COUNT.

Writing 1 to bit 4 of FLAGS clears the flag, and writing 0 leaves it. An event and a clear at the same edge leave it set, and a later pass below the threshold sets it again.

The flag keeps its value through a core reset, and a pass that ended at or before the edge at which the core enters reset still sets it, because its event is held for both cycles. A register reset clears the flag, and a pass-end event sampled at any axi_clk edge from the one at which the register domain enters reset to the one at which it leaves reset is lost.

AXI4-Lite
~~~~~~~~~

The slave takes one write and one read at a time. A write is accepted once both its address and its data are valid: s_axi_awready and s_axi_wready rise together for one cycle, the register changes at that edge, and s_axi_bvalid rises in the next cycle and holds until s_axi_bready. A new write is not accepted while a response waits. A response taken at the edge that sees both valids no longer waits, so s_axi_awready and s_axi_wready rise in the next cycle. A read address is accepted while no read data waits. s_axi_rvalid rises in the next cycle with the register's value at the acceptance edge and holds until s_axi_rready.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A read and a write of one register accepted in the same cycle: the read returns the value from before the write.
- A write to CONTROL, CONF_THRESHOLD or CUTOFF_MULTIPLE during a tile pair: the pair in progress keeps the values that the core latched at the start of its reference load, and the new values apply from the next pair. The core latches them at the clk edge one cycle before ref_tready rises for the pair's reference load, so a write done at that edge or later applies from the next pair.
- Clearing ENABLE during a pair: the pair runs to its record or its drop, and no new pair starts.
- A flag set and a clear of the same flag in one cycle: the flag is set. This holds for LOW_WEIGHT_COUNT too.
- A record and a drop sampled at the same axi_clk edge: TILE_COUNT and DROP_COUNT both count, and FLAGS gains the flags of each. This happens when a short, badly framed reference tile follows a record, because the next reference load starts 3 cycles after the warp's last bank read while the record is still leaving, or when rec_tready holds the record's last word.
- Reads of the six LAST parameter registers across a record boundary can return words of two different tiles. Software that needs one tile's set reads TILE_COUNT before and after them.

Resets
------

Each reset is synchronized to its own clock, so that it is asserted and released at an edge of that clock. The domain enters reset at the third rising edge of its clock after the reset input falls, and from that edge on its ports show the state given below. A handshake that completes on that edge is still a transfer at the port. The domain leaves reset at the third rising edge after the input rises, and a port may accept a transfer in the cycle that follows. In test mode the synchronizer is bypassed and the tester controls the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - During and after reset
   * - rst_n
     - 4 clk cycles (32 ns)
     - The tile in progress is dropped without a drop count. ref_tready and tst_tready are low, wrp_tvalid and rec_tvalid are low, the sequence number returns to 0, and both streams' beat counters restart. STATUS and the LAST registers read 0. The register file keeps its contents and answers reads. Where FLAGS bit 4 is LOW_WEIGHT_COUNT, the flag keeps its value, and a fit pass that ended at or before the edge at which the core enters reset still sets it.
   * - axi_rst_n
     - 4 axi_clk cycles (64 ns)
     - The AXI ports are not ready and drive no valid response, and every register of the register file returns to its reset value, so ENABLE becomes 0 and LOW_WEIGHT_COUNT, where a revision has it, becomes 0. s_axi_arready is high in the first cycle after the reset ends, so a read offered then is accepted in that cycle. s_axi_awready and s_axi_wready rise in the cycle after both valids are seen, so a write offered then is accepted one axi_clk cycle later. A request already offered when the reset ends is accepted at the end of the first cycle after it. The core finishes the pair in progress on the configuration that it latched, sends its record, and starts no new pair. Records, drops and pass-end events during the reset are not counted.

A core reset clears the block's stream state but not the sources'. After rst_n the reference and the test source must both restart at beat 0 of the same tile pair. If one source restarts in mid-tile, the framing rules drop the first pair, but the pairing after it is correct only when both sources lost the same number of tiles.

An AXI master must not leave a transaction outstanding across axi_rst_n. A transaction in progress when axi_rst_n falls is abandoned without a response.

Both resets may be asserted together, in any order and at any phase of the two clocks.
