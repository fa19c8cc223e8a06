// Shared 38 x 25 multiply-accumulate unit of the fit, three cycles from issue to result.
module fit_mac (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               issue,
    input  logic [1:0]         operation,
    input  logic [5:0]         round_bit,
    input  logic signed [37:0] operand_a,
    input  logic signed [24:0] operand_b,
    output logic signed [63:0] accumulator
);

  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] ADD = 2'd1;
  localparam logic [1:0] SUBTRACT = 2'd2;
  localparam logic [1:0] ROUND = 2'd3;

  logic               issued;
  logic               multiplied;
  logic signed [37:0] a_q;
  logic signed [24:0] b_q;
  logic [1:0]         operation_q;
  logic [1:0]         operation_p;
  logic [5:0]         round_bit_q;
  logic [5:0]         round_bit_p;
  logic signed [50:0] low_product;
  logic signed [49:0] high_product;
  logic signed [63:0] low_term;
  logic signed [63:0] high_term;
  logic signed [63:0] base;
  logic               negate;
  logic signed [63:0] sum;

  // OPERAND STAGE
  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    operation_q <= operation;
    round_bit_q <= round_bit;
  end

  // PRODUCT STAGE
  // Operand B is split at bit 13 so that each half fits one stage with its adder.
  always_ff @(posedge clk) begin
    low_product <= a_q * $signed({1'b0, b_q[12:0]});
    high_product <= a_q * $signed(b_q[24:13]);
    operation_p <= operation_q;
    round_bit_p <= round_bit_q;
  end

  // ACCUMULATE STAGE
  assign negate = (operation_p == SUBTRACT);
  assign low_term = {{13{low_product[50]}}, low_product} ^ {64{negate}};
  assign high_term = {{1{high_product[49]}}, high_product, 13'd0} ^ {64{negate}};

  always_comb begin
    case (operation_p)
      CLEAR:         base = 64'sd0;
      ADD, SUBTRACT: base = accumulator;
      ROUND:         base = 64'sd1 <<< round_bit_p;
    endcase
  end

  // Two's complement of both terms: each inverted term needs its own +1.
  assign sum = base + low_term + high_term + {62'd0, negate, 1'b0};

  always_ff @(posedge clk) begin
    if (multiplied) begin
      accumulator <= sum;
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      multiplied <= 1'b0;
    end else begin
      issued <= issue;
      multiplied <= issued;
    end
  end

endmodule
