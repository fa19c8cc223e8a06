// Minimum search, parabolic refinement and confidence of every block.
module match_peak #(
    parameter int MATCH_COLUMNS = 17
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          match_start,
    input  logic                          match_abort,
    input  logic [16*MATCH_COLUMNS-1:0]   column_sad,
    input  logic [MATCH_COLUMNS-1:0]      column_valid,
    output logic                          block_valid,
    output logic [8:0]                    block_u,
    output logic [8:0]                    block_v,
    output logic [15:0]                   block_confidence,
    output logic                          match_done,
    output logic                          match_busy
);

  localparam int OFFSETS = 17;
  localparam int PASSES = (OFFSETS + MATCH_COLUMNS - 1) / MATCH_COLUMNS;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;

  function automatic logic [3:0] distance(input logic [4:0] index);
    return (index >= 5'd8) ? 4'(index - 5'd8) : 4'(5'd8 - index);
  endfunction

  function automatic logic [15:0] pick(input logic [15:0] values [OFFSETS], input logic [4:0] index);
    logic [15:0] picked;
    picked = '0;
    for (int e = 0; e < OFFSETS; e++) begin
      if (index == 5'(e)) begin
        picked = values[e];
      end
    end
    return picked;
  endfunction

  // ROW ASSEMBLY
  logic [PASS_BITS-1:0] pass_count;
  logic                 last_pass;
  logic                 row_complete;
  logic [15:0]          row_sad [OFFSETS];
  logic [15:0]          previous_sad [OFFSETS];
  logic [4:0]           row_index;
  logic [4:0]           search_row;

  assign row_complete = column_valid[0] && last_pass;

  if (PASSES == 1) begin : g_one_pass
    assign pass_count = '0;
    assign last_pass = 1'b1;
  end else begin : g_passes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_count <= '0;
      end else if (match_abort) begin
        pass_count <= '0;
      end else if (column_valid[0]) begin
        pass_count <= last_pass ? '0 : pass_count + 1'b1;
      end
    end

    assign last_pass = (pass_count == PASS_BITS'(PASSES - 1));
  end

  for (genvar e = 0; e < OFFSETS; e++) begin : g_entry
    localparam int COLUMN = e % MATCH_COLUMNS;
    localparam int PASS = e / MATCH_COLUMNS;

    always_ff @(posedge clk) begin
      if (column_valid[COLUMN] && (pass_count == PASS_BITS'(PASS))) begin
        row_sad[e] <= column_sad[16*COLUMN +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= '0;
    end else if (match_abort) begin
      row_index <= '0;
    end else if (row_complete) begin
      row_index <= (row_index == 5'd16) ? 5'd0 : row_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_complete) begin
      search_row <= row_index;
    end
  end

  // ROW MINIMUM
  // Entries 0 to 7 come nearer dx = 0 as the index rises, and entries 8 to
  // 15 move away from it, so inside each half an equal SAD goes to the right
  // and to the left candidate respectively, and only the SADs are compared.
  // The last stage compares the halves with |dx| and entry 16, which loses
  // every tie. The row registers hold still for the whole search.
  logic        row_ready;
  logic        tree_valid [3];
  logic [15:0] pair_sad [8];
  logic        pair_index [8];
  logic [15:0] group_sad [4];
  logic [1:0]  group_index [4];
  logic [15:0] half_sad [2];
  logic [2:0]  half_index [2];
  logic [3:0]  half_distance [2];
  logic [15:0] winner_sad;
  logic [4:0]  winner_index;

  function automatic logic keep_left(input logic [15:0] left_sad, input logic [15:0] right_sad, input logic upper_half);
    return upper_half ? (left_sad <= right_sad) : (left_sad < right_sad);
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (keep_left(row_sad[2*k], row_sad[2*k+1], k >= 4)) begin
        pair_sad[k] = row_sad[2*k];
        pair_index[k] = 1'b0;
      end else begin
        pair_sad[k] = row_sad[2*k+1];
        pair_index[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (keep_left(pair_sad[2*g], pair_sad[2*g+1], g >= 2)) begin
        group_sad[g] <= pair_sad[2*g];
        group_index[g] <= {1'b0, pair_index[2*g]};
      end else begin
        group_sad[g] <= pair_sad[2*g+1];
        group_index[g] <= {1'b1, pair_index[2*g+1]};
      end
    end

    for (int h = 0; h < 2; h++) begin
      logic [2:0] index;
      if (keep_left(group_sad[2*h], group_sad[2*h+1], h == 1)) begin
        half_sad[h] <= group_sad[2*h];
        index = {1'b0, group_index[2*h]};
      end else begin
        half_sad[h] <= group_sad[2*h+1];
        index = {1'b1, group_index[2*h+1]};
      end
      half_index[h] <= index;
      half_distance[h] <= (h == 0) ? 4'd8 - 4'(index) : 4'(index);
    end

    if ({half_sad[0], half_distance[0]} <= {half_sad[1], half_distance[1]}) begin
      if (half_sad[0] <= row_sad[16]) begin
        winner_sad <= half_sad[0];
        winner_index <= {2'b00, half_index[0]};
      end else begin
        winner_sad <= row_sad[16];
        winner_index <= 5'd16;
      end
    end else begin
      if (half_sad[1] <= row_sad[16]) begin
        winner_sad <= half_sad[1];
        winner_index <= {2'b01, half_index[1]};
      end else begin
        winner_sad <= row_sad[16];
        winner_index <= 5'd16;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
      tree_valid[0] <= 1'b0;
      tree_valid[1] <= 1'b0;
      tree_valid[2] <= 1'b0;
    end else if (match_abort) begin
      row_ready <= 1'b0;
      tree_valid[0] <= 1'b0;
      tree_valid[1] <= 1'b0;
      tree_valid[2] <= 1'b0;
    end else begin
      row_ready <= row_complete;
      tree_valid[0] <= row_ready;
      tree_valid[1] <= tree_valid[0];
      tree_valid[2] <= tree_valid[1];
    end
  end

  // RUNNING MINIMUM
  // Rows arrive in increasing dy, so a later row takes over only with a
  // strictly smaller (SAD, |dx| + |dy|). That gives the order SAD, then
  // |dx| + |dy|, then dy, then dx, for any column count.
  logic        row_search;
  logic [4:0]  winner_distance;
  logic        take;
  logic [15:0] minimum_sad;
  logic [4:0]  minimum_column;
  logic [4:0]  minimum_row;
  logic [4:0]  minimum_distance;
  logic [15:0] neighbour_left;
  logic [15:0] neighbour_right;
  logic [15:0] neighbour_up;
  logic [15:0] neighbour_down;
  logic        block_end;

  assign row_search = tree_valid[2];
  assign winner_distance = 5'(distance(winner_index)) + 5'(distance(search_row));
  assign take = (search_row == 5'd0) || ({winner_sad, winner_distance} < {minimum_sad, minimum_distance});

  always_ff @(posedge clk) begin
    if (row_search) begin
      if (take) begin
        minimum_sad <= winner_sad;
        minimum_column <= winner_index;
        minimum_row <= search_row;
        minimum_distance <= winner_distance;
        neighbour_left <= pick(row_sad, winner_index - 5'd1);
        neighbour_right <= pick(row_sad, winner_index + 5'd1);
        neighbour_up <= pick(previous_sad, winner_index);
      end else if (minimum_row + 5'd1 == search_row) begin
        neighbour_down <= pick(row_sad, minimum_column);
      end
      for (int e = 0; e < OFFSETS; e++) begin
        previous_sad[e] <= row_sad[e];
      end
    end
  end

  // REFINEMENT
  logic [2:0]  refine_count;
  logic        refine_prepare;
  logic        refine_step;
  logic        refine_finish;
  logic [4:0]  result_column;
  logic [4:0]  result_row;
  logic [16:0] curvature_x;
  logic [16:0] curvature_y;
  logic [4:0]  quotient_x;
  logic [4:0]  quotient_y;

  assign refine_prepare = (refine_count == 3'd1);
  assign refine_step = (refine_count >= 3'd2) && (refine_count <= 3'd6);
  assign refine_finish = (refine_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end <= 1'b0;
      refine_count <= '0;
    end else if (match_abort) begin
      block_end <= 1'b0;
      refine_count <= '0;
    end else begin
      block_end <= row_search && (search_row == 5'd16);
      if (block_end) begin
        refine_count <= 3'd1;
      end else if (refine_count != 3'd0) begin
        refine_count <= refine_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_end) begin
      result_column <= minimum_column;
      result_row <= minimum_row;
    end
  end

  match_refine u_refine_x (
      .clk      (clk),
      .load     (block_end),
      .prepare  (refine_prepare),
      .step     (refine_step),
      .lower    (neighbour_left),
      .centre   (minimum_sad),
      .upper    (neighbour_right),
      .curvature(curvature_x),
      .quotient (quotient_x)
  );

  match_refine u_refine_y (
      .clk      (clk),
      .load     (block_end),
      .prepare  (refine_prepare),
      .step     (refine_step),
      .lower    (neighbour_up),
      .centre   (minimum_sad),
      .upper    (neighbour_down),
      .curvature(curvature_y),
      .quotient (quotient_y)
  );

  // BLOCK RESULT
  logic              edge_x;
  logic              edge_y;
  logic signed [4:0] offset_x;
  logic signed [4:0] offset_y;
  logic [16:0]       curvature_min;
  logic [6:0]        block_count;

  assign edge_x = (result_column == 5'd0) || (result_column == 5'd16);
  assign edge_y = (result_row == 5'd0) || (result_row == 5'd16);
  assign offset_x = (edge_x || (curvature_x == '0)) ? 5'sd0 : $signed(quotient_x - 5'd8);
  assign offset_y = (edge_y || (curvature_y == '0)) ? 5'sd0 : $signed(quotient_y - 5'd8);
  assign curvature_min = (curvature_x < curvature_y) ? curvature_x : curvature_y;

  always_ff @(posedge clk) begin
    if (refine_finish) begin
      block_u <= {result_column - 5'd8, 4'b0000} + 9'($signed(offset_x));
      block_v <= {result_row - 5'd8, 4'b0000} + 9'($signed(offset_y));
      if (edge_x || edge_y) begin
        block_confidence <= '0;
      end else if (curvature_min[16]) begin
        block_confidence <= 16'hFFFF;
      end else begin
        block_confidence <= curvature_min[15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_count <= '0;
      match_done <= 1'b0;
      match_busy <= 1'b0;
    end else if (match_abort) begin
      block_valid <= 1'b0;
      match_done <= 1'b0;
      match_busy <= 1'b0;
    end else if (match_start) begin
      block_valid <= 1'b0;
      block_count <= '0;
      match_done <= 1'b0;
      match_busy <= 1'b1;
    end else begin
      block_valid <= refine_finish;
      if (refine_finish) begin
        block_count <= block_count + 7'd1;
      end
      match_done <= block_valid && (block_count == 7'd64);
      if (match_done) begin
        match_busy <= 1'b0;
      end
    end
  end

endmodule
