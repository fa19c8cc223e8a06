// Unit testbench of warp_engine against vectors from the reference model, with a behavioural bank model.
module warp_tb;

  localparam int PIXELS = 16384;
  localparam int HEADER_WORDS = 16;
  localparam int CASE_WORDS = HEADER_WORDS + PIXELS / 4 + 1;
  localparam int TILE_WORDS = PIXELS / 4 + 1;
  localparam logic [31:0] END_MARKER = 32'h57415250;
  localparam int CASE_CYCLE_LIMIT = 200000;
  localparam int RUN_CYCLE_LIMIT = 1000000;
  localparam int FULL_RATE_LIMIT = 16420;
  localparam int RESET = 1;

  // CLOCK AND DUT

  logic clk = 1'b0;
  logic sync_rst_n = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // rst_n follows sync_rst_n by one cycle, as the synchronizer's last stage
  // does, so both kinds of flop enter and leave reset at the same edge.
  always @(posedge clk) begin
    rst_n <= sync_rst_n;
  end

  logic         warp_start = 1'b0;
  logic [31:0]  param_a0 = '0;
  logic [31:0]  param_a1 = '0;
  logic [31:0]  param_a2 = '0;
  logic [31:0]  param_b0 = '0;
  logic [31:0]  param_b1 = '0;
  logic [31:0]  param_b2 = '0;
  logic [6:0]   inliers = '0;
  logic [1:0]   fit_status = '0;
  logic [15:0]  sequence_number = '0;
  logic [255:0] bank_data = '0;
  logic         wrp_tready = 1'b0;
  logic         rec_tready = 1'b0;
  logic         warp_busy;
  logic         bank_read;
  logic [71:0]  bank_address;
  logic         warp_reads_done;
  logic [7:0]   wrp_tdata;
  logic         wrp_tvalid;
  logic         wrp_tlast;
  logic [31:0]  rec_tdata;
  logic         rec_tvalid;
  logic         rec_tlast;
  logic         warp_done;

  warp_engine dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .sync_rst_n     (sync_rst_n),
      .warp_start     (warp_start),
      .param_a0       (param_a0),
      .param_a1       (param_a1),
      .param_a2       (param_a2),
      .param_b0       (param_b0),
      .param_b1       (param_b1),
      .param_b2       (param_b2),
      .inliers        (inliers),
      .fit_status     (fit_status),
      .sequence_number(sequence_number),
      .bank_data      (bank_data),
      .wrp_tready     (wrp_tready),
      .rec_tready     (rec_tready),
      .warp_busy      (warp_busy),
      .bank_read      (bank_read),
      .bank_address   (bank_address),
      .warp_reads_done(warp_reads_done),
      .wrp_tdata      (wrp_tdata),
      .wrp_tvalid     (wrp_tvalid),
      .wrp_tlast      (wrp_tlast),
      .rec_tdata      (rec_tdata),
      .rec_tvalid     (rec_tvalid),
      .rec_tlast      (rec_tlast),
      .warp_done      (warp_done)
  );

  // VECTORS

  string       vectors;
  logic [31:0] index_words [3];
  logic [31:0] case_words [CASE_WORDS];
  logic [31:0] tile_memory [TILE_WORDS];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("warp_tb: error: %s", message);
    end
  endtask

  function automatic logic [7:0] expected_pixel(input int index);
    return case_words[HEADER_WORDS + index / 4][8 * (index % 4) +: 8];
  endfunction

  // BANKS

  // Address flop, macro read and capture flop: the words of a read issued in
  // cycle t are on bank_data in cycle t + 3 and hold until the next read.
  // Once warp_reads_done has been seen, the next reference load may start,
  // so the model overwrites the whole tile in the following cycle.
  logic         address_valid = 1'b0;
  logic [71:0]  address_stage;
  logic         macro_valid = 1'b0;
  logic [255:0] macro_data;
  logic         reload = 1'b0;

  function automatic int word_index(input int bank, input logic [8:0] address);
    int row;
    int word;
    row = 4 * int'(address[8:4]) + bank / 2;
    word = 2 * int'(address[3:0]) + bank % 2;
    return 32 * row + word;
  endfunction

  always @(posedge clk) begin
    address_valid <= bank_read;
    if (bank_read) begin
      address_stage <= bank_address;
    end
    macro_valid <= address_valid;
    if (address_valid) begin
      for (int b = 0; b < 8; b++) begin
        macro_data[32*b +: 32] <= tile_memory[word_index(b, address_stage[9*b +: 9])];
      end
    end
    if (macro_valid) begin
      bank_data <= macro_data;
    end
    reload <= warp_reads_done;
    if (reload) begin
      for (int i = 0; i < PIXELS / 4; i++) begin
        tile_memory[i] <= ~tile_memory[i] ^ 32'h5a5a_0ff0;
      end
    end
  end

  // READY PATTERNS

  int unsigned random_state = 1;
  int          wrp_percent = 100;
  int          rec_percent = 100;

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(posedge clk) begin
    int unsigned first;
    int unsigned second;
    first = next_random(random_state);
    second = next_random(first);
    random_state <= second;
    wrp_tready <= (first % 100) < wrp_percent;
    rec_tready <= (second % 100) < rec_percent;
  end

  // MONITOR

  // Blocking assignments throughout: each check reads the state of the
  // previous cycle before it is updated.
  int  cycle = 0;
  int  reads = 0;
  int  reads_done_count = 0;
  int  pixel_count = 0;
  int  record_count = 0;
  int  done_count = 0;
  int  first_transfer_cycle = 0;
  int  last_transfer_cycle = 0;
  int  last_pixel_cycle = 0;
  int  done_cycle = 0;
  bit  last_read_before = 1'b0;
  bit  pixel_waiting = 1'b0;
  bit  record_waiting = 1'b0;
  bit  interrupted = 1'b0;
  logic [8:0]  waiting_pixel;
  logic [32:0] waiting_word;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      pixel_waiting = 1'b0;
      record_waiting = 1'b0;
      last_read_before = 1'b0;
    end else begin
      // bank reads
      if (warp_reads_done) begin
        reads_done_count = reads_done_count + 1;
        if (!last_read_before) begin
          fail($sformatf("warp_reads_done after %0d reads, not one cycle after the last", reads));
        end
      end
      last_read_before = bank_read && (reads == PIXELS - 1);
      if (bank_read) begin
        if (reads_done_count != 0) begin
          fail($sformatf("bank read %0d after warp_reads_done", reads));
        end
        if (!warp_busy) begin
          fail("bank read while not busy");
        end
        reads = reads + 1;
      end

      // pixels
      if (pixel_waiting && !interrupted && (!wrp_tvalid || {wrp_tlast, wrp_tdata} != waiting_pixel)) begin
        fail($sformatf("pixel %0d changed or withdrawn before its transfer", pixel_count));
      end
      pixel_waiting = wrp_tvalid && !wrp_tready;
      waiting_pixel = {wrp_tlast, wrp_tdata};
      if (wrp_tvalid && wrp_tready) begin
        if (pixel_count >= PIXELS) begin
          fail("pixel after the last one");
        end else begin
          if (wrp_tdata !== expected_pixel(pixel_count)) begin
            fail($sformatf("pixel %0d (x %0d, y %0d) is %0d, expected %0d", pixel_count,
                           pixel_count % 128, pixel_count / 128, wrp_tdata,
                           expected_pixel(pixel_count)));
          end
          if (wrp_tlast !== (pixel_count == PIXELS - 1)) begin
            fail($sformatf("wrp_tlast is %0b on pixel %0d", wrp_tlast, pixel_count));
          end
        end
        if (pixel_count == 0) begin
          first_transfer_cycle = cycle;
        end
        last_transfer_cycle = cycle;
        if (pixel_count == PIXELS - 1) begin
          last_pixel_cycle = cycle;
        end
        pixel_count = pixel_count + 1;
      end

      // completion
      if (warp_done) begin
        done_count = done_count + 1;
        done_cycle = cycle;
        if (record_count != 8) begin
          fail("warp_done before the eighth record word was accepted");
        end
        if (!warp_busy) begin
          fail("warp_busy low in the cycle of warp_done");
        end
      end

      // record
      if (record_waiting && !interrupted && (!rec_tvalid || {rec_tlast, rec_tdata} != waiting_word)) begin
        fail($sformatf("record word %0d changed or withdrawn before its transfer", record_count));
      end
      record_waiting = rec_tvalid && !rec_tready;
      waiting_word = {rec_tlast, rec_tdata};
      if (rec_tvalid && (pixel_count != PIXELS || last_pixel_cycle >= cycle)) begin
        fail("record word offered before the last pixel was accepted");
      end
      if (rec_tvalid && rec_tready) begin
        if (record_count >= 8) begin
          fail("record word after the eighth");
        end else begin
          if (rec_tdata !== case_words[record_count]) begin
            fail($sformatf("record word %0d is %08h, expected %08h", record_count, rec_tdata,
                           case_words[record_count]));
          end
          if (rec_tlast !== (record_count == 7)) begin
            fail($sformatf("rec_tlast is %0b on word %0d", rec_tlast, record_count));
          end
        end
        record_count = record_count + 1;
      end
    end
  end

  // CASES

  task automatic clear_counts();
    reads = 0;
    reads_done_count = 0;
    pixel_count = 0;
    record_count = 0;
    done_count = 0;
    last_pixel_cycle = 0;
    interrupted = 1'b0;
  endtask

  task automatic expect_idle_outputs(input string when);
    if (wrp_tvalid || rec_tvalid || bank_read || warp_busy || warp_done || warp_reads_done) begin
      fail($sformatf("outputs not idle %s", when));
    end
  endtask

  task automatic run_case(input int number);
    string file;
    int    tile;
    int    kind;
    int    interrupt_cycle;
    int    start_cycle;
    bit    full_rate;

    file = $sformatf("%s/case_%02d.hex", vectors, number);
    case_words[CASE_WORDS-1] = '0;
    $readmemh(file, case_words);
    if (case_words[8] != number || case_words[15] != END_MARKER || case_words[CASE_WORDS-1] != END_MARKER) begin
      $fatal(1, "warp_tb: %s is missing or incomplete", file);
    end
    tile = int'(case_words[9]);
    file = $sformatf("%s/tile_%0d.hex", vectors, tile);
    tile_memory[TILE_WORDS-1] = '0;
    $readmemh(file, tile_memory);
    if (tile_memory[TILE_WORDS-1] != END_MARKER) begin
      $fatal(1, "warp_tb: %s is missing or incomplete", file);
    end
    kind = int'(case_words[12]);
    interrupt_cycle = int'(case_words[13]);
    full_rate = case_words[10] == 100 && case_words[11] == 100 && kind == 0;

    @(negedge clk);
    wrp_percent = int'(case_words[10]);
    rec_percent = int'(case_words[11]);
    random_state = case_words[14];
    clear_counts();
    repeat (8) @(negedge clk);
    if (warp_busy) begin
      fail($sformatf("warp_busy high before case %0d", number));
    end

    // start, then junk on the sampled inputs and a second start to ignore
    warp_start = 1'b1;
    param_a0 = case_words[0];
    param_a1 = case_words[1];
    param_a2 = case_words[2];
    param_b0 = case_words[3];
    param_b1 = case_words[4];
    param_b2 = case_words[5];
    inliers = case_words[6][6:0];
    sequence_number = case_words[7][31:16];
    fit_status = case_words[7][1:0];
    start_cycle = cycle;
    @(negedge clk);
    warp_start = 1'b0;
    param_a0 = ~case_words[0];
    param_a1 = case_words[1] + 32'd12345;
    param_a2 = ~case_words[2];
    param_b0 = case_words[3] ^ 32'h0001_0000;
    param_b1 = ~case_words[4];
    param_b2 = case_words[5] - 32'd1;
    inliers = ~case_words[6][6:0];
    sequence_number = ~case_words[7][31:16];
    fit_status = ~case_words[7][1:0];
    repeat (100) @(negedge clk);
    warp_start = 1'b1;
    @(negedge clk);
    warp_start = 1'b0;

    while (!warp_done && !(kind != 0 && cycle - start_cycle >= interrupt_cycle)) begin
      if (cycle - start_cycle > CASE_CYCLE_LIMIT) begin
        $fatal(1, "warp_tb: case %0d timed out after %0d cycles, %0d pixels, %0d record words",
               number, CASE_CYCLE_LIMIT, pixel_count, record_count);
      end
      @(negedge clk);
    end

    if (kind == RESET) begin
      sync_rst_n = 1'b0;
      interrupted = 1'b1;
      @(negedge clk);
      expect_idle_outputs("in the first cycle of reset");
      repeat (4) begin
        @(negedge clk);
        expect_idle_outputs("in reset");
      end
      sync_rst_n = 1'b1;
      repeat (40) begin
        @(negedge clk);
        expect_idle_outputs("after reset");
      end
      $display("warp_tb: case %0d reset after %0d cycles, %0d pixels checked", number,
               interrupt_cycle, pixel_count);
    end else begin
      repeat (4) @(negedge clk);
      if (warp_busy) begin
        fail("warp_busy still high after warp_done");
      end
      if (pixel_count != PIXELS || record_count != 8 || done_count != 1) begin
        fail($sformatf("case %0d ended with %0d pixels, %0d record words, %0d done pulses",
                       number, pixel_count, record_count, done_count));
      end
      if (reads != PIXELS || reads_done_count != 1) begin
        fail($sformatf("case %0d issued %0d reads and %0d warp_reads_done pulses",
                       number, reads, reads_done_count));
      end
      if (full_rate && (done_cycle - start_cycle > FULL_RATE_LIMIT
                        || last_transfer_cycle - first_transfer_cycle != PIXELS - 1)) begin
        fail($sformatf("case %0d took %0d cycles with pixels over %0d cycles at full rate",
                       number, done_cycle - start_cycle,
                       last_transfer_cycle - first_transfer_cycle + 1));
      end
      $display("warp_tb: case %0d done in %0d cycles, first pixel after %0d", number,
               done_cycle - start_cycle, first_transfer_cycle - start_cycle);
    end
  endtask

  // SEQUENCE

  initial begin
    repeat (RUN_CYCLE_LIMIT) @(posedge clk);
    $fatal(1, "warp_tb: no verdict after %0d cycles", RUN_CYCLE_LIMIT);
  end

  initial begin
    int cases;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/warp";
    end
    index_words[2] = '0;
    $readmemh({vectors, "/cases.hex"}, index_words);
    if (index_words[2] != END_MARKER || index_words[0] == 0) begin
      $fatal(1, "warp_tb: %s/cases.hex is missing or incomplete", vectors);
    end
    cases = int'(index_words[0]);

    repeat (4) @(negedge clk);
    expect_idle_outputs("in reset");
    sync_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int number = 0; number < cases; number++) begin
      run_case(number);
    end

    if (errors != 0) begin
      $fatal(1, "warp_tb: %0d errors in %0d cases", errors, cases);
    end
    $display("warp_tb: %0d cases passed", cases);
    $display("WARP UNIT PASS");
    $finish;
  end

endmodule
