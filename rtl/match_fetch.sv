// Reference row assembler and test block cache that feed the SAD columns.
module match_fetch #(
    parameter int MATCH_COLUMNS = 17
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             match_start,
    input  logic                             match_abort,
    output logic                             bank_read,
    output logic [71:0]                      bank_address,
    input  logic [255:0]                     bank_data,
    output logic                             strip_read,
    output logic                             strip_select,
    output logic [8:0]                       strip_address,
    input  logic [31:0]                      strip_data,
    input  logic [1:0]                       strip_full,
    output logic [1:0]                       strip_release,
    output logic [8*(MATCH_COLUMNS+15)-1:0]  reference_row,
    output logic [127:0]                     test_row,
    output logic                             row_first,
    output logic                             row_last
);

  localparam int PASSES = (17 + MATCH_COLUMNS - 1) / MATCH_COLUMNS;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int WINDOW_BITS = 8 * (MATCH_COLUMNS + 15);

  // PHASE
  // Every period of 16 cycles issues the 16 reads of one pass. The phase
  // restarts at match_start and runs freely, so the test rings stay aligned.
  logic [3:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (match_start) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  logic period_end;
  logic output_switch;

  assign period_end = (phase == 4'd15);
  assign output_switch = (phase == 4'd7);

  // BLOCK COUNTERS
  // Both counters rest at 64 while idle, which stops loading and matching.
  logic [6:0] load_block;   // next block to load into its test ring
  logic [6:0] match_block;  // next block to match
  logic [5:0] load_count;
  logic       load_start;
  logic       load_last;
  logic [5:0] load_next;

  assign load_start = !strip_read && !load_block[6] && (load_block <= match_block) && strip_full[load_block[3]];
  assign load_last = strip_read && (load_count == 6'd63);
  assign load_next = load_start ? 6'd0 : load_count + 6'd1;

  // SCHEDULE
  logic                 schedule_valid;
  logic [5:0]           schedule_block;
  logic [4:0]           schedule_row;
  logic [PASS_BITS-1:0] schedule_pass;
  logic                 schedule_last_pass;
  logic                 block_continue;
  logic                 block_begin;

  assign block_continue = schedule_valid && !(schedule_last_pass && (schedule_row == 5'd16));
  assign block_begin = !block_continue && (match_block < load_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_block <= 7'd64;
      match_block <= 7'd64;
    end else if (match_abort) begin
      load_block <= 7'd64;
      match_block <= 7'd64;
    end else if (match_start) begin
      load_block <= '0;
      match_block <= '0;
    end else begin
      if (load_last) begin
        load_block <= load_block + 7'd1;
      end
      if (period_end && block_begin) begin
        match_block <= match_block + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_valid <= 1'b0;
      schedule_block <= '0;
      schedule_row <= '0;
    end else if (match_abort) begin
      schedule_valid <= 1'b0;
    end else if (period_end) begin
      if (block_continue) begin
        if (schedule_last_pass) begin
          schedule_row <= schedule_row + 5'd1;
        end
      end else if (block_begin) begin
        schedule_valid <= 1'b1;
        schedule_block <= match_block[5:0];
        schedule_row <= '0;
      end else begin
        schedule_valid <= 1'b0;
      end
    end
  end

  // OUTPUT SIDE OF THE SCHEDULE
  // Row j of a pass leaves the assembler in phase j + 8, so the pass being
  // delivered is taken over from the schedule at phase 7.
  logic                 output_valid;
  logic                 output_ring;
  logic [PASS_BITS-1:0] output_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_ring <= 1'b0;
    end else if (match_abort) begin
      output_valid <= 1'b0;
    end else if (output_switch) begin
      output_valid <= schedule_valid;
      output_ring <= schedule_block[0];
    end
  end

  if (PASSES == 1) begin : g_one_pass
    assign schedule_pass = '0;
    assign schedule_last_pass = 1'b1;
    assign output_pass = '0;
  end else begin : g_passes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        schedule_pass <= '0;
      end else if (match_abort) begin
        schedule_pass <= '0;
      end else if (period_end) begin
        if (block_continue && !schedule_last_pass) begin
          schedule_pass <= schedule_pass + 1'b1;
        end else begin
          schedule_pass <= '0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        output_pass <= '0;
      end else if (output_switch) begin
        output_pass <= schedule_pass;
      end
    end

    assign schedule_last_pass = (schedule_pass == PASS_BITS'(PASSES - 1));
  end

  // BANK ADDRESSES
  // Read k of a pass (k = phase) covers band k div 4, word pair k mod 4.
  logic [2:0]        block_x;
  logic [2:0]        block_y;
  logic [1:0]        read_pair;
  logic signed [9:0] band_top;
  logic signed [5:0] pair_word;
  logic [3:0]        pair_address;
  logic [4:0]        group_row [4];
  logic [1:0]        row_group [4];
  logic              fill_left;
  logic              fill_right;

  assign block_x = schedule_block[2:0];
  assign block_y = schedule_block[5:3];
  assign read_pair = phase[1:0];
  assign band_top = $signed({3'b000, block_y, 4'b0000}) + $signed({6'b000000, phase[3:2], 2'b00})
                  + $signed({5'b00000, schedule_row}) - 10'sd8;
  assign pair_word = $signed({2'b00, block_x, 1'b0}) + $signed({4'b0000, read_pair}) - 6'sd1;
  assign pair_address = (pair_word < 0) ? 4'd0 : (pair_word > 15) ? 4'd15 : pair_word[3:0];
  assign fill_left = (block_x == 3'd0) && (read_pair == 2'd0);
  assign fill_right = (block_x == 3'd7) && (read_pair == 2'd3);

  // Rows that clamp to 0 or 127 fall on one bank group, so one read serves them.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [1:0]        group_offset;
    logic signed [9:0] group_y;
    logic signed [9:0] band_y;

    assign group_offset = 2'(g) - band_top[1:0];
    assign group_y = band_top + $signed({8'b00000000, group_offset});
    assign group_row[g] = (group_y < 0) ? 5'd0 : (group_y > 127) ? 5'd31 : group_y[6:2];
    assign band_y = band_top + 10'(g);
    assign row_group[g] = (band_y < 0) ? 2'd0 : (band_y > 127) ? 2'd3 : band_y[1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
    end else if (match_abort) begin
      bank_read <= 1'b0;
    end else begin
      bank_read <= schedule_valid;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank_address
    always_ff @(posedge clk) begin
      bank_address[9*k +: 9] <= {group_row[k/2], pair_address};
    end
  end

  // READ INFORMATION TO THE RETURN OF THE DATA
  logic [7:0] return_group [4];
  logic       return_left [4];
  logic       return_right [4];

  always_ff @(posedge clk) begin
    return_group[0] <= {row_group[3], row_group[2], row_group[1], row_group[0]};
    return_left[0] <= fill_left;
    return_right[0] <= fill_right;
    for (int s = 1; s < 4; s++) begin
      return_group[s] <= return_group[s-1];
      return_left[s] <= return_left[s-1];
      return_right[s] <= return_right[s-1];
    end
  end

  // ROW ASSEMBLER
  // Band row r shifts in one word pair a cycle. Its register is r + 4 pairs
  // deep, so the four pairs of the band are still held when the row is sent
  // r cycles after the band is complete, with pair q at stage r + 3 - q.
  logic [255:0] band_row [4];

  for (genvar r = 0; r < 4; r++) begin : g_band_row
    logic [1:0]  group;
    logic [31:0] even_word;
    logic [31:0] odd_word;
    logic [63:0] pair_data;
    logic [63:0] stage [r + 4];

    assign group = return_group[3][2*r +: 2];
    assign even_word = bank_data[64*group +: 32];
    assign odd_word = bank_data[64*group + 32 +: 32];
    assign pair_data = return_left[3] ? {8{even_word[7:0]}}
                     : return_right[3] ? {8{odd_word[31:24]}}
                     : {odd_word, even_word};

    always_ff @(posedge clk) begin
      stage[0] <= pair_data;
      for (int s = 1; s < r + 4; s++) begin
        stage[s] <= stage[s-1];
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_pair
      assign band_row[r][64*q +: 64] = stage[r + 3 - q];
    end
  end

  // PASS WINDOW
  // Pass p serves dx = p * MATCH_COLUMNS + c - 8, so its window starts
  // p * MATCH_COLUMNS pixels into the row. Pixels past the row feed only
  // unused columns of the last pass.
  logic [255:0]         assembled_row;
  logic [WINDOW_BITS-1:0] window;

  assign assembled_row = band_row[phase[1:0]];

  if (PASSES == 1) begin : g_one_window
    assign window = assembled_row[WINDOW_BITS-1:0];
  end else begin : g_windows
    logic [511:0]           extended_row;
    logic [WINDOW_BITS-1:0] pass_window [PASSES];

    assign extended_row = {256'd0, assembled_row};
    for (genvar p = 0; p < PASSES; p++) begin : g_pass
      assign pass_window[p] = extended_row[8*MATCH_COLUMNS*p +: WINDOW_BITS];
    end

    always_comb begin
      window = '0;
      for (int p = 0; p < PASSES; p++) begin
        if (output_pass == PASS_BITS'(p)) begin
          window = pass_window[p];
        end
      end
    end
  end

  // TEST RINGS
  // Each ring holds one test block and rotates by one row every cycle, so
  // the row that leaves the head in phase j + 8 is row j. A strip word is
  // written into the row as it passes from the head to the tail.
  logic [4:0]   strip_word;
  logic         return_valid [3];
  logic         return_ring [3];
  logic [1:0]   return_word [3];
  logic [127:0] ring_head [2];

  assign strip_word = {load_block[2:0], load_next[5:4]};

  for (genvar b = 0; b < 2; b++) begin : g_ring
    logic [127:0] entry [16];
    logic [127:0] returning;

    // Each word is written through a constant slice. A variable part-select
    // on the left side becomes a shift by a negative amount in the flattened
    // netlist, and the simulator reads that shift as zero.
    always_comb begin
      returning = entry[0];
      for (int i = 0; i < 4; i++) begin
        if (return_valid[2] && (return_ring[2] == 1'(b)) && (return_word[2] == 2'(i))) begin
          returning[32*i +: 32] = strip_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 15; i++) begin
        entry[i] <= entry[i+1];
      end
      entry[15] <= returning;
    end

    assign ring_head[b] = entry[0];
  end

  // STRIP READS
  // Read c of a block goes to word c div 16 of the row that reaches the ring
  // head three cycles after the read, which is row phase + 11 of the issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_read <= 1'b0;
      strip_release <= '0;
      load_count <= '0;
    end else if (match_abort) begin
      strip_read <= 1'b0;
      strip_release <= '0;
    end else begin
      if (load_start) begin
        strip_read <= 1'b1;
      end else if (load_last) begin
        strip_read <= 1'b0;
      end
      if (load_start || strip_read) begin
        load_count <= load_next;
      end
      strip_release <= (load_last && (load_block[2:0] == 3'd7)) ? (2'b01 << load_block[3]) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      strip_select <= load_block[3];
    end
    strip_address <= {phase + 4'd12, strip_word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
      return_valid[2] <= 1'b0;
    end else begin
      return_valid[0] <= strip_read;
      return_valid[1] <= return_valid[0];
      return_valid[2] <= return_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    return_ring[0] <= load_block[0];
    return_word[0] <= load_count[5:4];
    return_ring[1] <= return_ring[0];
    return_word[1] <= return_word[0];
    return_ring[2] <= return_ring[1];
    return_word[2] <= return_word[1];
  end

  // BROADCAST
  // The rows are registered at the centre and again where the columns start.
  logic [WINDOW_BITS-1:0] centre_reference;
  logic [127:0]           centre_test;
  logic                   centre_first;
  logic                   centre_last;

  always_ff @(posedge clk) begin
    centre_reference <= window;
    centre_test <= ring_head[output_ring];
    centre_first <= output_valid && (phase == 4'd8);
    reference_row <= centre_reference;
    test_row <= centre_test;
    row_first <= centre_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_last <= 1'b0;
      row_last <= 1'b0;
    end else if (match_abort) begin
      centre_last <= 1'b0;
      row_last <= 1'b0;
    end else begin
      centre_last <= output_valid && output_switch;
      row_last <= centre_last;
    end
  end

endmodule
