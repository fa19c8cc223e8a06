// Residuals of four blocks a cycle against the previous pass's parameters.
module fit_residual (
    input  logic               clk,
    input  logic signed [27:0] param_a0,
    input  logic signed [27:0] param_a1,
    input  logic signed [27:0] param_a2,
    input  logic signed [27:0] param_b0,
    input  logic signed [27:0] param_b1,
    input  logic signed [27:0] param_b2,
    input  logic [3:0]         base_row,        // row of the base stage
    input  logic [75:0]        block_row,       // {confident, u, v} per entry, head of the block table
    output logic [39:0]        residuals        // r of the four entries, lane 0 in bits 9:0
);

  // PREDICTION TERMS
  // Units of 2^-8 of a residual step. The parameters stay below 2^27 in
  // magnitude, so these slices hold the whole arithmetic shifts.
  logic signed [22:0] offset_u;
  logic signed [22:0] offset_v;
  logic signed [18:0] slope_ux;
  logic signed [18:0] slope_uy;
  logic signed [18:0] slope_vx;
  logic signed [18:0] slope_vy;

  assign offset_u = param_a0[26:4];
  assign offset_v = param_b0[26:4];
  assign slope_ux = param_a1[27:9];
  assign slope_uy = param_a2[27:9];
  assign slope_vx = param_b1[27:9];
  assign slope_vy = param_b2[27:9];

  // BASE STAGE
  // Prediction at the first entry of the row: X = 8 h - 7, Y = 2 by - 7.
  logic signed [3:0]  row_y;
  logic signed [3:0]  row_x;
  logic signed [23:0] base_u;
  logic signed [23:0] base_v;

  assign row_y = {~base_row[3], base_row[2:1], 1'b1};
  assign row_x = {~base_row[0], 3'b001};

  always_ff @(posedge clk) begin
    base_u <= 24'(offset_u) + 24'(slope_uy * row_y) + 24'(slope_ux * row_x);
    base_v <= 24'(offset_v) + 24'(slope_vy * row_y) + 24'(slope_vx * row_x);
  end

  // DIFFERENCE STAGE
  // Entry j sits 2 j to the right of the row base.
  logic signed [24:0] difference_u[4];
  logic signed [24:0] difference_v[4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_difference
    logic signed [8:0] block_u;
    logic signed [8:0] block_v;

    assign block_u = block_row[19*lane+17:19*lane+9];
    assign block_v = block_row[19*lane+8:19*lane];

    always_ff @(posedge clk) begin
      difference_u[lane] <= (25'(block_u) <<< 8) - 25'(base_u) - 25'(slope_ux * (2 * lane));
      difference_v[lane] <= (25'(block_v) <<< 8) - 25'(base_v) - 25'(slope_vx * (2 * lane));
    end
  end

  // RESIDUAL STAGE
  // |d| is (d xor s) + s for the sign s; both + s join the rounding constant.
  for (genvar lane = 0; lane < 4; lane++) begin : g_residual
    logic        sign_u;
    logic        sign_v;
    logic [24:0] ones_u;
    logic [24:0] ones_v;
    logic [25:0] total;

    assign sign_u = difference_u[lane][24];
    assign sign_v = difference_v[lane][24];
    assign ones_u = difference_u[lane] ^ {25{sign_u}};
    assign ones_v = difference_v[lane] ^ {25{sign_v}};
    assign total = 26'(ones_u) + 26'(ones_v) + 26'd128 + 26'(sign_u) + 26'(sign_v);

    always_ff @(posedge clk) begin
      residuals[10*lane+9:10*lane] <= (|total[25:18]) ? 10'd1023 : total[17:8];
    end
  end

endmodule
