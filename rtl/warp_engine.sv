// Bicubic warp of the reference tile through the fitted affine, followed by the tile record.
module warp_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,
    input  logic         warp_start,
    input  logic [31:0]  param_a0,
    input  logic [31:0]  param_a1,
    input  logic [31:0]  param_a2,
    input  logic [31:0]  param_b0,
    input  logic [31:0]  param_b1,
    input  logic [31:0]  param_b2,
    input  logic [6:0]   inliers,
    input  logic [1:0]   fit_status,
    input  logic [15:0]  sequence_number,
    input  logic [255:0] bank_data,
    input  logic         wrp_tready,
    input  logic         rec_tready,
    output logic         warp_busy,
    output logic         bank_read,
    output logic [71:0]  bank_address,
    output logic         warp_reads_done,
    output logic [7:0]   wrp_tdata,
    output logic         wrp_tvalid,
    output logic         wrp_tlast,
    output logic [31:0]  rec_tdata,
    output logic         rec_tvalid,
    output logic         rec_tlast,
    output logic         warp_done
);

  localparam int BANK_LATENCY = 3;
  localparam int FIFO_POINTER = 4;
  localparam int FIFO_DEPTH = 1 << FIFO_POINTER;

  // TILE PARAMETERS

  logic        start;
  logic [31:0] a0;
  logic [31:0] a1;
  logic [31:0] a2;
  logic [31:0] b0;
  logic [31:0] b1;
  logic [31:0] b2;
  logic [6:0]  tile_inliers;
  logic [1:0]  tile_status;
  logic [15:0] tile_sequence;

  assign start = warp_start && !warp_busy;

  always_ff @(posedge clk) begin
    if (start) begin
      a0 <= param_a0;
      a1 <= param_a1;
      a2 <= param_a2;
      b0 <= param_b0;
      b1 <= param_b1;
      b2 <= param_b2;
      tile_inliers <= inliers;
      tile_status <= fit_status;
      tile_sequence <= sequence_number;
    end
  end

  // READ CREDITS

  // reserved counts the pixels between their bank read and their transfer
  // on the port. A read is issued only while it is below the FIFO depth,
  // so backpressure stops the reads and never drops a pixel.
  logic                  advance;
  logic                  issue;
  logic                  transfer;
  logic [FIFO_POINTER:0] reserved;

  assign advance = (reserved < (FIFO_POINTER + 1)'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (FIFO_POINTER + 1)'(issue) - (FIFO_POINTER + 1)'(transfer);
    end
  end

  // DATAPATH

  logic [3:0][2:0]  read_column;
  logic [3:0][1:0]  read_row;
  logic [5:0]       read_phase_x;
  logic [5:0]       read_phase_y;
  logic             read_last;
  logic             pixel_valid;
  logic [15:0][7:0] pixel;
  logic [8:0]       minus_weight0_x;
  logic [12:0]      weight1_x;
  logic [11:0]      weight2_x;
  logic [8:0]       minus_weight3_x;
  logic [5:0]       pixel_phase_y;
  logic             pixel_last;
  logic             result_valid;
  logic [7:0]       result;
  logic             result_last;

  warp_coordinates u_coordinates (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (start),
      .advance      (advance),
      .a0           (a0),
      .a1           (a1),
      .a2           (a2),
      .b0           (b0),
      .b1           (b1),
      .b2           (b2),
      .issue        (issue),
      .bank_read    (bank_read),
      .bank_address (bank_address),
      .column_select(read_column),
      .row_select   (read_row),
      .phase_x      (read_phase_x),
      .phase_y      (read_phase_y),
      .last         (read_last)
  );

  warp_gather #(
      .BANK_LATENCY(BANK_LATENCY)
  ) u_gather (
      .clk            (clk),
      .rst_n          (rst_n),
      .read_valid     (bank_read),
      .column_select  (read_column),
      .row_select     (read_row),
      .phase_x        (read_phase_x),
      .phase_y        (read_phase_y),
      .read_last      (read_last),
      .bank_data      (bank_data),
      .pixel_valid    (pixel_valid),
      .pixel          (pixel),
      .minus_weight0_x(minus_weight0_x),
      .weight1_x      (weight1_x),
      .weight2_x      (weight2_x),
      .minus_weight3_x(minus_weight3_x),
      .pixel_phase_y  (pixel_phase_y),
      .pixel_last     (pixel_last)
  );

  warp_filter u_filter (
      .clk            (clk),
      .rst_n          (rst_n),
      .pixel_valid    (pixel_valid),
      .pixel          (pixel),
      .minus_weight0_x(minus_weight0_x),
      .weight1_x      (weight1_x),
      .weight2_x      (weight2_x),
      .minus_weight3_x(minus_weight3_x),
      .phase_y        (pixel_phase_y),
      .pixel_last     (pixel_last),
      .result_valid   (result_valid),
      .result         (result),
      .result_last    (result_last)
  );

  warp_output #(
      .POINTER(FIFO_POINTER)
  ) u_output (
      .clk         (clk),
      .rst_n       (rst_n),
      .sync_rst_n  (sync_rst_n),
      .result_valid(result_valid),
      .result      (result),
      .result_last (result_last),
      .wrp_tready  (wrp_tready),
      .wrp_tdata   (wrp_tdata),
      .wrp_tvalid  (wrp_tvalid),
      .wrp_tlast   (wrp_tlast),
      .transfer    (transfer)
  );

  // RECORD

  logic        record_active;
  logic [2:0]  record_word;
  logic        record_load;
  logic [31:0] record_data;

  assign record_load = record_active && (!rec_tvalid || rec_tready);

  always_comb begin
    case (record_word)
      3'd0: record_data = a0;
      3'd1: record_data = a1;
      3'd2: record_data = a2;
      3'd3: record_data = b0;
      3'd4: record_data = b1;
      3'd5: record_data = b2;
      3'd6: record_data = {25'd0, tile_inliers};
      default: record_data = {tile_sequence, 14'd0, tile_status};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_active <= 1'b0;
      record_word <= 3'd0;
    end else if (transfer && wrp_tlast) begin
      record_active <= 1'b1;
      record_word <= 3'd0;
    end else if (record_load) begin
      record_word <= record_word + 3'd1;
      if (record_word == 3'd7) begin
        record_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      rec_tvalid <= 1'b0;
      rec_tdata <= 32'd0;
      rec_tlast <= 1'b0;
    end else if (record_load) begin
      rec_tvalid <= 1'b1;
      rec_tdata <= record_data;
      rec_tlast <= (record_word == 3'd7);
    end else if (rec_tready) begin
      rec_tvalid <= 1'b0;
    end
  end

  // STATUS

  // busy stays high in the cycle of warp_done, so that the gated clock
  // still takes the edge that clears the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warp_busy <= 1'b0;
      warp_reads_done <= 1'b0;
      warp_done <= 1'b0;
    end else begin
      if (start) begin
        warp_busy <= 1'b1;
      end else if (warp_done) begin
        warp_busy <= 1'b0;
      end
      warp_reads_done <= bank_read && read_last;
      warp_done <= rec_tvalid && rec_tready && rec_tlast;
    end
  end

endmodule
