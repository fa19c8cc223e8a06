// Parabolic refinement of one axis by a five-step restoring division.
module match_refine (
    input  logic        clk,
    input  logic        load,
    input  logic        prepare,
    input  logic        step,
    input  logic [15:0] lower,
    input  logic [15:0] centre,
    input  logic [15:0] upper,
    output logic [16:0] curvature,
    output logic [4:0]  quotient
);

  // The offset in 1/16 pixel is floor((16 N + D) / (2 D)) with N = a - b and
  // D = a + b. Adding 8 gives quotient = floor((33 a + b) / (2 D)), which
  // is 0 to 16 because the centre is the smallest of the three. The
  // numerator is below 32 times the divisor, so its upper 17 bits start as
  // the remainder and its lower 5 bits shift in, one a step, as the
  // quotient bits shift in behind them. The divisor is 2 D.
  logic [15:0] rise_lower;
  logic [15:0] rise_upper;
  logic [16:0] rise_sum;
  logic [21:0] numerator;
  logic [17:0] remainder;
  logic [18:0] widened;
  logic [19:0] trial;
  logic        fits;

  assign rise_sum = 17'(rise_lower) + 17'(rise_upper);
  assign numerator = {1'b0, rise_lower, 5'b00000} + 22'(rise_sum);
  assign widened = {remainder, quotient[4]};
  assign trial = {1'b0, widened} - {2'b00, curvature, 1'b0};
  assign fits = !trial[19];

  always_ff @(posedge clk) begin
    if (load) begin
      rise_lower <= lower - centre;
      rise_upper <= upper - centre;
    end
    if (prepare) begin
      curvature <= rise_sum;
      remainder <= {1'b0, numerator[21:5]};
      quotient <= numerator[4:0];
    end else if (step) begin
      remainder <= fits ? trial[17:0] : widened[17:0];
      quotient <= {quotient[3:0], fits};
    end
  end

endmodule
