// Separable Keys bicubic filter: four horizontal 4-tap filters, one vertical 4-tap filter and the output truncation.
module warp_filter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             pixel_valid,
    input  logic [15:0][7:0] pixel,              // row k, column j at 4 k + j
    input  logic [8:0]       minus_weight0_x,
    input  logic [12:0]      weight1_x,
    input  logic [11:0]      weight2_x,
    input  logic [8:0]       minus_weight3_x,
    input  logic [5:0]       phase_y,
    input  logic             pixel_last,
    output logic             result_valid,
    output logic [7:0]       result,
    output logic             result_last
);

  // VALID AND LAST

  localparam int STAGES = 5;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], pixel_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[STAGES-2:0], pixel_last};
  end

  assign result_valid = stage_valid[STAGES-1];
  assign result_last = stage_last[STAGES-1];

  // HORIZONTAL PRODUCTS

  // Taps 0 and 3 carry the magnitude of their weight and are subtracted
  // later, so every product here is unsigned and no wider than its range.
  logic [16:0] product0 [4];
  logic [19:0] product1 [4];
  logic [19:0] product2 [4];
  logic [16:0] product3 [4];
  logic [5:0]  phase_y_delayed;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      product0[k] <= pixel[4*k] * minus_weight0_x;
      product1[k] <= pixel[4*k + 1] * weight1_x;
      product2[k] <= pixel[4*k + 2] * weight2_x;
      product3[k] <= pixel[4*k + 3] * minus_weight3_x;
    end
    phase_y_delayed <= phase_y;
  end

  // HORIZONTAL SUMS

  // Each sum is exact in 2^-12 and fits 22 bits. Dropping six bits leaves
  // a 16-bit intermediate in 2^-6, rounded down.
  logic signed [21:0] horizontal_sum [4];
  logic signed [15:0] intermediate [4];
  logic [8:0]         minus_weight0;
  logic [12:0]        weight1;
  logic [11:0]        weight2;
  logic [8:0]         minus_weight3;
  logic [8:0]         minus_weight0_y;
  logic [12:0]        weight1_y;
  logic [11:0]        weight2_y;
  logic [8:0]         minus_weight3_y;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      horizontal_sum[k] = 22'(product1[k]) + 22'(product2[k]) - 22'(product0[k]) - 22'(product3[k]);
    end
  end

  warp_coefficients u_coefficients_y (
      .phase        (phase_y_delayed),
      .minus_weight0(minus_weight0),
      .weight1      (weight1),
      .weight2      (weight2),
      .minus_weight3(minus_weight3)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      intermediate[k] <= horizontal_sum[k][21:6];
    end
    minus_weight0_y <= minus_weight0;
    weight1_y <= weight1;
    weight2_y <= weight2;
    minus_weight3_y <= minus_weight3;
  end

  // VERTICAL PRODUCTS

  // Each intermediate is split into a signed high byte and an unsigned low
  // byte, so that no product of the filter is wider than 8 x 13 bits.
  logic signed [7:0]  high [4];
  logic [7:0]         low [4];
  logic signed [16:0] high_product0;
  logic signed [19:0] high_product1;
  logic signed [19:0] high_product2;
  logic signed [16:0] high_product3;
  logic [16:0]        low_product0;
  logic [19:0]        low_product1;
  logic [19:0]        low_product2;
  logic [16:0]        low_product3;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      high[k] = intermediate[k][15:8];
      low[k] = intermediate[k][7:0];
    end
  end

  always_ff @(posedge clk) begin
    high_product0 <= high[0] * signed'({1'b0, minus_weight0_y});
    high_product1 <= high[1] * signed'({1'b0, weight1_y});
    high_product2 <= high[2] * signed'({1'b0, weight2_y});
    high_product3 <= high[3] * signed'({1'b0, minus_weight3_y});
    low_product0 <= low[0] * minus_weight0_y;
    low_product1 <= low[1] * weight1_y;
    low_product2 <= low[2] * weight2_y;
    low_product3 <= low[3] * minus_weight3_y;
  end

  // VERTICAL SUM

  // The sum is exact in 2^-18 and fits 28 bits. The truncation needs only
  // the sign and the low byte of the integer part.
  logic signed [27:0] high_sum;
  logic signed [27:0] low_sum;
  logic signed [27:0] vertical_sum;
  logic               vertical_negative;
  logic [7:0]         vertical_byte;

  assign high_sum = 28'(high_product1) + 28'(high_product2) - 28'(high_product0) - 28'(high_product3);
  assign low_sum = 28'(low_product1) + 28'(low_product2) - 28'(low_product0) - 28'(low_product3);
  assign vertical_sum = (high_sum <<< 8) + low_sum;

  always_ff @(posedge clk) begin
    vertical_negative <= vertical_sum[27];
    vertical_byte <= vertical_sum[25:18];
  end

  // OUTPUT TRUNCATION

  // This stage holds only the clamp of a negative result and the low byte,
  // so that it keeps the setup slack that round half up and saturation at
  // 255 will need.
  always_ff @(posedge clk) begin
    result <= vertical_negative ? 8'd0 : vertical_byte;
  end

endmodule
