// SAD column that accumulates sixteen absolute differences a row over one block.
module match_column (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         match_abort,
    input  logic [127:0] reference,
    input  logic [127:0] test,
    input  logic         row_first,
    input  logic         row_last,
    output logic [15:0]  sad,
    output logic         sad_valid
);

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // ABSOLUTE DIFFERENCES
  logic [7:0] difference [16];
  logic       difference_first;
  logic       difference_last;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      difference[i] <= absolute_difference(test[8*i +: 8], reference[8*i +: 8]);
    end
    difference_first <= row_first;
  end

  // PARTIAL SUMS
  logic [9:0] partial [4];
  logic       partial_first;
  logic       partial_last;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      partial[q] <= 10'(difference[4*q]) + 10'(difference[4*q+1]) + 10'(difference[4*q+2]) + 10'(difference[4*q+3]);
    end
    partial_first <= difference_first;
  end

  // ACCUMULATOR
  // The largest SAD is 256 x 255 = 65,280, so 16 bits never overflow.
  logic [15:0] row_sum;
  logic [15:0] base;

  assign row_sum = 16'(partial[0]) + 16'(partial[1]) + 16'(partial[2]) + 16'(partial[3]);
  assign base = partial_first ? 16'd0 : sad;

  always_ff @(posedge clk) begin
    sad <= base + row_sum;
  end

  // LAST ROW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_last <= 1'b0;
      partial_last <= 1'b0;
      sad_valid <= 1'b0;
    end else if (match_abort) begin
      difference_last <= 1'b0;
      partial_last <= 1'b0;
      sad_valid <= 1'b0;
    end else begin
      difference_last <= row_last;
      partial_last <= difference_last;
      sad_valid <= partial_last;
    end
  end

endmodule
