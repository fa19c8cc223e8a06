// Radix-2 restoring division that forms floor((2^48 - 1) / divisor) in 24 cycles.
module fit_reciprocal (
    input  logic        clk,
    input  logic        start,
    input  logic        run,
    input  logic [24:0] divisor,
    output logic [23:0] quotient
);

  logic [24:0] remainder;
  logic [24:0] partial;
  logic [25:0] shifted;
  logic [26:0] difference;
  logic        take;

  // The dividend is all ones, so every step brings in a 1.
  assign partial = start ? 25'h0FF_FFFF : remainder;
  assign shifted = {partial, 1'b1};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign take = !difference[26];

  always_ff @(posedge clk) begin
    if (start || run) begin
      remainder <= take ? difference[24:0] : shifted[24:0];
      quotient <= {quotient[22:0], take};
    end
  end

endmodule
