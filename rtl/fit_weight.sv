// Tukey biweight of two blocks a cycle; in the residual sweep the same multipliers form Sum(w r).
module fit_weight (
    input  logic        clk,
    input  logic [39:0] residuals,      // four residuals of the row
    input  logic [35:0] previous,       // the row's weights of the previous pass
    input  logic        residual_mode,  // multipliers take r w of all four entries
    input  logic        half,           // entries 2 half and 2 half + 1
    input  logic        first_pass,     // pass 0 takes every residual as 0
    input  logic [12:0] inverse,        // g of the cutoff reciprocal
    input  logic [4:0]  inverse_shift,
    input  logic        sum_enable,
    input  logic        sum_clear,
    output logic [17:0] weights,        // lane 0 in bits 8:0
    output logic [23:0] residual_sum
);

  logic [22:0] product[2];
  logic [19:0] square[2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [9:0]  rho;
    logic [9:0]  ratio_a;
    logic [12:0] ratio_b;
    logic [22:0] ratio;
    logic [9:0]  t;
    logic        over_t;
    logic        over_q;
    logic [9:0]  square_a;
    logic [9:0]  square_b;
    logic [9:0]  q;
    logic [20:0] h_square;

    // RATIO STAGE
    assign rho = first_pass ? 10'd0 : (half ? residuals[10*lane+29:10*lane+20] : residuals[10*lane+9:10*lane]);
    assign ratio_a = residual_mode ? residuals[10*lane+9:10*lane] : rho;
    assign ratio_b = residual_mode ? 13'(previous[9*lane+8:9*lane]) : inverse;

    always_ff @(posedge clk) begin
      product[lane] <= 23'(ratio_a * ratio_b);
    end

    // LIMIT STAGE
    assign ratio = product[lane] >> inverse_shift;

    always_ff @(posedge clk) begin
      t <= ratio[9:0];
      over_t <= |ratio[22:10];
    end

    // SQUARE STAGE
    assign square_a = residual_mode ? residuals[10*lane+29:10*lane+20] : t;
    assign square_b = residual_mode ? 10'(previous[9*lane+26:9*lane+18]) : t;

    always_ff @(posedge clk) begin
      square[lane] <= square_a * square_b;
      over_q <= over_t;
    end

    // WEIGHT STAGE
    // (1024 - q)^2 + 2048 written out, so that no subtractor sits before the multiplier.
    assign q = square[lane][19:10];
    assign h_square = 21'(q * q) + 21'h10_0800 - {q, 11'd0};

    always_ff @(posedge clk) begin
      weights[9*lane+8:9*lane] <= over_q ? 9'd0 : h_square[20:12];
    end
  end

  // RESIDUAL SUM
  always_ff @(posedge clk) begin
    if (sum_enable) begin
      residual_sum <= (sum_clear ? 24'd0 : residual_sum) + 24'(product[0]) + 24'(product[1])
                    + 24'(square[0]) + 24'(square[1]);
    end
  end

endmodule
