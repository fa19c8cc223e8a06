// Leading-zero count and left normalisation by binary search.
module fit_leading #(
    parameter int WIDTH = 32,
    parameter int COUNT_BITS = $clog2(WIDTH)
) (
    input  logic [WIDTH-1:0]      value,
    output logic [COUNT_BITS-1:0] count,
    output logic [WIDTH-1:0]      normalized
);

  logic [WIDTH-1:0] stage[COUNT_BITS+1];

  assign stage[0] = value;

  for (genvar level = 0; level < COUNT_BITS; level++) begin : g_level
    localparam int SPAN = 1 << (COUNT_BITS - 1 - level);

    assign count[COUNT_BITS-1-level] = (stage[level][WIDTH-1-:SPAN] == '0);
    assign stage[level+1] = count[COUNT_BITS-1-level] ? (stage[level] << SPAN) : stage[level];
  end

  assign normalized = stage[COUNT_BITS];

endmodule
