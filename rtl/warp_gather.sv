// Captures the eight bank words of a read and picks the 16 pixels and horizontal weights of the neighbourhood.
module warp_gather #(
    parameter int BANK_LATENCY = 3
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             read_valid,
    input  logic [3:0][2:0]  column_select,
    input  logic [3:0][1:0]  row_select,
    input  logic [5:0]       phase_x,
    input  logic [5:0]       phase_y,
    input  logic             read_last,
    input  logic [255:0]     bank_data,
    output logic             pixel_valid,
    output logic [15:0][7:0] pixel,              // row k, column j at 4 k + j
    output logic [8:0]       minus_weight0_x,
    output logic [12:0]      weight1_x,
    output logic [11:0]      weight2_x,
    output logic [8:0]       minus_weight3_x,
    output logic [5:0]       pixel_phase_y,
    output logic             pixel_last
);

  // READ LATENCY

  // The tap selects wait for the bank words, and one stage more for the
  // capture register at the centre.
  localparam int DELAY = BANK_LATENCY + 1;

  logic [DELAY-1:0]            delay_valid;
  logic [DELAY-1:0]            delay_last;
  logic [DELAY-1:0][3:0][2:0]  delay_column;
  logic [DELAY-1:0][3:0][1:0]  delay_row;
  logic [DELAY-1:0][5:0]       delay_phase_x;
  logic [DELAY-1:0][5:0]       delay_phase_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_last <= {delay_last[DELAY-2:0], read_last};
    delay_column <= {delay_column[DELAY-2:0], column_select};
    delay_row <= {delay_row[DELAY-2:0], row_select};
    delay_phase_x <= {delay_phase_x[DELAY-2:0], phase_x};
    delay_phase_y <= {delay_phase_y[DELAY-2:0], phase_y};
  end

  // CAPTURE

  logic [255:0] captured;

  always_ff @(posedge clk) begin
    captured <= bank_data;
  end

  // PIXEL SELECT

  // Column c of the window is byte c mod 8 of the bank pair of its row
  // group, and row r is in group r mod 4, so a tap needs only the low bits
  // of its clamped coordinates.
  logic [3:0][7:0][7:0] group_bytes;
  logic [3:0][3:0][7:0] column_pick;          // group g, column j
  logic [15:0][7:0]     selected;
  logic [8:0]           minus_weight0;
  logic [12:0]          weight1;
  logic [11:0]          weight2;
  logic [8:0]           minus_weight3;

  assign group_bytes = captured;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        column_pick[g][j] = group_bytes[g][delay_column[DELAY-1][j]];
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        selected[4*k + j] = column_pick[delay_row[DELAY-1][k]][j];
      end
    end
  end

  warp_coefficients u_coefficients_x (
      .phase        (delay_phase_x[DELAY-1]),
      .minus_weight0(minus_weight0),
      .weight1      (weight1),
      .weight2      (weight2),
      .minus_weight3(minus_weight3)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= delay_valid[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    pixel <= selected;
    minus_weight0_x <= minus_weight0;
    weight1_x <= weight1;
    weight2_x <= weight2;
    minus_weight3_x <= minus_weight3;
    pixel_phase_y <= delay_phase_y[DELAY-1];
    pixel_last <= delay_last[DELAY-1];
  end

endmodule
