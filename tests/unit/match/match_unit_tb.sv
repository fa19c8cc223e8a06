// Unit testbench of the matching unit against the reference model's block results.
module match_unit_tb;

  parameter int MATCH_COLUMNS = 17;

  localparam int PASSES = (17 + MATCH_COLUMNS - 1) / MATCH_COLUMNS;
  localparam int BLOCK_CYCLES = 17 * PASSES * 16;
  localparam int TILE_CYCLES = 64 * BLOCK_CYCLES + 107;
  localparam int BANK_READS = 64 * 17 * PASSES * 16;
  localparam int TILE_WORDS = 12 + 4096 + 4096 + 128;
  localparam int MAX_TILES = 4;
  localparam int VECTOR_WORDS = 3 + MAX_TILES * TILE_WORDS;
  localparam logic [31:0] MAGIC = 32'h4D415443;
  localparam logic [31:0] END = 32'h454E4421;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bench_enable = 1'b1;
  logic enable_latch;
  logic unit_clk;

  always #4 clk = ~clk;

  // The unit clock is gated as the sequencer does it: on while busy, and in
  // the cycle before and of a start pulse.
  always_latch begin
    if (!clk) begin
      enable_latch = match_busy || bench_enable || !rst_n;
    end
  end

  assign unit_clk = clk && enable_latch;

  // UNIT
  logic                            match_start = 1'b0;
  logic                            match_abort = 1'b0;
  logic                            bank_read;
  logic [71:0]                     bank_address;
  logic [255:0]                    bank_data;
  logic                            strip_read;
  logic                            strip_select;
  logic [8:0]                      strip_address;
  logic [31:0]                     strip_data;
  logic [1:0]                      strip_full;
  logic [1:0]                      strip_release;
  logic [8*(MATCH_COLUMNS+15)-1:0] reference_row;
  logic [127:0]                    test_row;
  logic                            row_first;
  logic                            row_last;
  logic [16*MATCH_COLUMNS-1:0]     column_sad;
  logic [MATCH_COLUMNS-1:0]        column_valid;
  logic                            block_valid;
  logic [8:0]                      block_u;
  logic [8:0]                      block_v;
  logic [15:0]                     block_confidence;
  logic                            match_done;
  logic                            match_busy;

  match_fetch #(
      .MATCH_COLUMNS(MATCH_COLUMNS)
  ) u_match_fetch (
      .clk          (unit_clk),
      .rst_n        (rst_n),
      .match_start  (match_start),
      .match_abort  (match_abort),
      .bank_read    (bank_read),
      .bank_address (bank_address),
      .bank_data    (bank_data),
      .strip_read   (strip_read),
      .strip_select (strip_select),
      .strip_address(strip_address),
      .strip_data   (strip_data),
      .strip_full   (strip_full),
      .strip_release(strip_release),
      .reference_row(reference_row),
      .test_row     (test_row),
      .row_first    (row_first),
      .row_last     (row_last)
  );

  for (genvar c = 0; c < MATCH_COLUMNS; c++) begin : g_column
    match_column u_column (
        .clk        (unit_clk),
        .rst_n      (rst_n),
        .match_abort(match_abort),
        .reference  (reference_row[8*c +: 128]),
        .test       (test_row),
        .row_first  (row_first),
        .row_last   (row_last),
        .sad        (column_sad[16*c +: 16]),
        .sad_valid  (column_valid[c])
    );
  end

  match_peak #(
      .MATCH_COLUMNS(MATCH_COLUMNS)
  ) u_match_peak (
      .clk             (unit_clk),
      .rst_n           (rst_n),
      .match_start     (match_start),
      .match_abort     (match_abort),
      .column_sad      (column_sad),
      .column_valid    (column_valid),
      .block_valid     (block_valid),
      .block_u         (block_u),
      .block_v         (block_v),
      .block_confidence(block_confidence),
      .match_done      (match_done),
      .match_busy      (match_busy)
  );

  // VECTORS
  logic [31:0] vectors [VECTOR_WORDS];
  logic [31:0] expected_motion [64];
  logic [31:0] expected_confidence [64];
  logic [31:0] reference_words [4096];
  logic [31:0] test_words [4096];
  int          strip_delay [8];

  // REFERENCE BANKS
  // Address in one cycle, macro read in the next, capture flop in the third.
  logic [31:0]  bank_memory [8][512];
  logic         bank_read_1;
  logic         bank_read_2;
  logic [71:0]  bank_address_1;
  logic [255:0] bank_word_2;

  always @(posedge clk) begin
    bank_read_1 <= bank_read;
    bank_address_1 <= bank_address;
    bank_read_2 <= bank_read_1;
    if (bank_read_1) begin
      for (int k = 0; k < 8; k++) begin
        bank_word_2[32*k +: 32] <= bank_memory[k][bank_address_1[9*k +: 9]];
      end
    end
    if (bank_read_2) begin
      bank_data <= bank_word_2;
    end
  end

  task automatic load_banks();
    for (int y = 0; y < 128; y++) begin
      for (int w = 0; w < 32; w++) begin
        bank_memory[2 * (y % 4) + (w % 2)][16 * (y / 4) + w / 2] = reference_words[32 * y + w];
      end
    end
  endtask

  // TEST STRIPS
  // A released buffer is filled with a marker pattern until its next strip
  // is complete, so a read that comes too late or too early shows up as a
  // wrong result as well as an error here.
  logic [31:0] strip_memory [2][512];
  logic        strip_read_1;
  logic        strip_read_2;
  logic        strip_select_1;
  logic [8:0]  strip_address_1;
  logic [31:0] strip_word_2;
  logic        setup_tile = 1'b0;
  int          buffer_strip [2];
  int          countdown [2];
  logic [1:0]  overwrite;
  int          released;
  int          errors = 0;

  task automatic fill_strip(input int buffer, input int strip);
    for (int row = 0; row < 16; row++) begin
      for (int w = 0; w < 32; w++) begin
        strip_memory[buffer][32 * row + w] = test_words[32 * (16 * strip + row) + w];
      end
    end
  endtask

  task automatic mark_strip(input int buffer);
    for (int a = 0; a < 512; a++) begin
      strip_memory[buffer][a] = 32'hA5C3_0000 | a;
    end
  endtask

  always @(posedge clk) begin
    strip_read_1 <= strip_read;
    strip_select_1 <= strip_select;
    strip_address_1 <= strip_address;
    strip_read_2 <= strip_read_1;
    if (strip_read_1) begin
      strip_word_2 <= strip_memory[strip_select_1][strip_address_1];
    end
    if (strip_read_2) begin
      strip_data <= strip_word_2;
    end

    if (setup_tile) begin
      released = 0;
      overwrite <= 2'b00;
      for (int s = 0; s < 2; s++) begin
        buffer_strip[s] = s;
        countdown[s] = strip_delay[s];
        if (strip_delay[s] == 0) begin
          fill_strip(s, s);
        end else begin
          mark_strip(s);
        end
        strip_full[s] <= (strip_delay[s] == 0);
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (overwrite[s]) begin
          mark_strip(s);
        end
        if (countdown[s] > 0) begin
          countdown[s] = countdown[s] - 1;
          if (countdown[s] == 0) begin
            fill_strip(s, buffer_strip[s]);
            strip_full[s] <= 1'b1;
          end
        end
      end
      overwrite <= strip_release;
      for (int s = 0; s < 2; s++) begin
        if (strip_release[s]) begin
          if (!strip_full[s] || buffer_strip[s] != released || s != released % 2) begin
            $display("ERROR strip release of buffer %0d (strip %0d) out of order, %0d released", s, buffer_strip[s], released);
            errors++;
          end
          released++;
          strip_full[s] <= 1'b0;
          if (buffer_strip[s] + 2 <= 7) begin
            buffer_strip[s] = buffer_strip[s] + 2;
            countdown[s] = strip_delay[buffer_strip[s]];
          end else begin
            buffer_strip[s] = -1;
          end
        end
      end
      if (strip_read && !strip_full[strip_select]) begin
        $display("ERROR strip read of buffer %0d while it is not full", strip_select);
        errors++;
      end
    end
  end

  // MONITOR
  logic tile_active = 1'b0;
  logic aborted = 1'b0;
  logic exact_timing = 1'b0;
  logic done_seen = 1'b0;
  int   cycle = 0;
  int   results = 0;
  int   previous_result = 0;
  int   bank_reads = 0;
  int   strip_reads = 0;
  int   done_cycle = 0;
  int   watchdog = 0;
  int   watchdog_limit = 0;

  always @(posedge clk) begin
    if (match_start) begin
      cycle = 0;
      results = 0;
      bank_reads = 0;
      strip_reads = 0;
      done_seen = 1'b0;
      watchdog = 0;
    end else if (tile_active) begin
      cycle++;
      if (bank_read) begin
        bank_reads++;
      end
      if (strip_read) begin
        strip_reads++;
      end
      if (block_valid) begin
        if (results >= 64) begin
          $display("ERROR block result %0d after the 64th", results);
          errors++;
        end else if ({7'd0, block_u, 7'd0, block_v} != expected_motion[results]
                     || {16'd0, block_confidence} != expected_confidence[results]) begin
          $display("ERROR block %0d: u %0d v %0d confidence %0d, expected u %0d v %0d confidence %0d",
                   results, $signed(block_u), $signed(block_v), block_confidence,
                   $signed(expected_motion[results][24:16]), $signed(expected_motion[results][8:0]),
                   expected_confidence[results]);
          errors++;
        end
        if (exact_timing && results > 0 && cycle - previous_result != BLOCK_CYCLES) begin
          $display("ERROR block %0d came %0d cycles after the previous one, expected %0d",
                   results, cycle - previous_result, BLOCK_CYCLES);
          errors++;
        end
        previous_result = cycle;
        results++;
      end
      if (match_done) begin
        if (done_seen || results != 64) begin
          $display("ERROR match_done with %0d block results", results);
          errors++;
        end
        done_seen = 1'b1;
        done_cycle = cycle;
      end
      if (!match_busy && !done_seen && !aborted) begin
        $display("ERROR match_busy low in cycle %0d of the tile", cycle);
        errors++;
      end
    end
    if ((!tile_active || aborted) && (block_valid || match_done || bank_read || strip_read || strip_release != 2'b00)) begin
      $display("ERROR activity while the unit is idle or aborted");
      errors++;
    end
    if (done_seen && match_busy && !match_done) begin
      $display("ERROR match_busy high after match_done");
      errors++;
    end
    watchdog++;
    if (watchdog_limit != 0 && watchdog > watchdog_limit) begin
      $fatal(1, "watchdog: tile did not finish within %0d cycles", watchdog_limit);
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, half a cycle away from every sample.
  string path;
  int    tiles;
  int    base;
  int    abort_after;
  int    abort_delay;
  int    gate;
  int    delay_sum;
  int    tries;
  int    abort_results;
  int    abort_wait;
  int    aborted_tries = 0;

  task automatic expect_word(input int index, input logic [31:0] value, input string what);
    if (vectors[index] !== value) begin
      $fatal(1, "vector file %s: %s is %h at word %0d, expected %h", path, what, vectors[index], index, value);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vectors[i] = 32'hXXXX_XXXX;
    end
    $readmemh(path, vectors);
    expect_word(0, MAGIC, "the magic word");
    tiles = vectors[1];
    if (tiles < 1 || tiles > MAX_TILES) begin
      $fatal(1, "vector file %s: %0d tiles", path, tiles);
    end
    expect_word(2 + tiles * TILE_WORDS, END, "the end marker");

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    bench_enable = 1'b0;
    repeat (3) @(negedge clk);

    for (int tile = 0; tile < tiles; tile++) begin
      base = 2 + tile * TILE_WORDS;
      exact_timing = vectors[base][0];
      abort_after = vectors[base + 1];
      abort_delay = vectors[base + 2];
      delay_sum = 0;
      for (int k = 0; k < 8; k++) begin
        strip_delay[k] = vectors[base + 3 + k];
        delay_sum += strip_delay[k];
      end
      gate = vectors[base + 11];
      for (int i = 0; i < 4096; i++) begin
        reference_words[i] = vectors[base + 12 + i];
        test_words[i] = vectors[base + 12 + 4096 + i];
      end
      for (int n = 0; n < 64; n++) begin
        expected_motion[n] = vectors[base + 12 + 8192 + 2 * n];
        expected_confidence[n] = vectors[base + 12 + 8192 + 2 * n + 1];
      end
      load_banks();

      setup_tile = 1'b1;
      @(negedge clk);
      setup_tile = 1'b0;
      repeat (gate) @(negedge clk);

      // An abort tile is started and aborted 20 times: 16 times in successive
      // cycles after a block result, so every phase of a pass is hit, and 4
      // times while the first block is still loading or in its first passes.
      tries = (abort_after < 64) ? 20 : 1;
      aborted_tries = 0;
      for (int attempt = 0; attempt < tries; attempt++) begin
        bench_enable = 1'b1;
        @(negedge clk);
        match_start = 1'b1;
        tile_active = 1'b1;
        aborted = 1'b0;
        watchdog_limit = 2 * TILE_CYCLES + delay_sum;
        @(negedge clk);
        match_start = 1'b0;
        bench_enable = 1'b0;

        if (abort_after < 64) begin
          abort_results = (attempt < 16) ? abort_after : 0;
          abort_wait = (attempt < 16) ? abort_delay + attempt : 20 + 40 * (attempt - 16);
          while (results < abort_results) begin
            @(negedge clk);
          end
          repeat (abort_wait) @(negedge clk);
          match_abort = 1'b1;
          @(negedge clk);
          match_abort = 1'b0;
          aborted = 1'b1;
          @(negedge clk);
          if (match_busy) begin
            $display("ERROR match_busy high after match_abort");
            errors++;
          end
          repeat (gate) @(negedge clk);
          tile_active = 1'b0;
          setup_tile = 1'b1;
          @(negedge clk);
          setup_tile = 1'b0;
          aborted_tries++;
        end else begin
          while (!done_seen) begin
            @(negedge clk);
          end
          repeat (4) @(negedge clk);
          if (match_busy) begin
            $display("ERROR match_busy high after match_done");
            errors++;
          end
          if (results != 64 || bank_reads != BANK_READS || strip_reads != 64 * 64 || released != 8) begin
            $display("ERROR tile %0d: %0d results, %0d bank reads (expected %0d), %0d strip reads, %0d releases",
                     tile, results, bank_reads, BANK_READS, strip_reads, released);
            errors++;
          end
          if (exact_timing && done_cycle != TILE_CYCLES) begin
            $display("ERROR tile %0d took %0d cycles from match_start to match_done, expected %0d",
                     tile, done_cycle, TILE_CYCLES);
            errors++;
          end
          $display("tile %0d: 64 blocks in %0d cycles", tile, done_cycle);
        end
      end
      if (abort_after < 64) begin
        $display("tile %0d: aborted %0d times", tile, aborted_tries);
      end
      tile_active = 1'b0;
      watchdog_limit = 0;
      @(negedge clk);
    end

    if (errors != 0) begin
      $fatal(1, "MATCH FAIL: %0d errors at %0d columns", errors, MATCH_COLUMNS);
    end
    $display("MATCH PASS %0d tiles at %0d columns", tiles, MATCH_COLUMNS);
    $finish;
  end

endmodule
