// Sixteen rows of four table entries that shift by one row towards the head.
module fit_row_table #(
    parameter int WIDTH = 10
) (
    input  logic                 clk,
    input  logic                 shift,
    input  logic [4*WIDTH-1:0]   row_in,
    output logic [4*WIDTH-1:0]   head
);

  logic [4*WIDTH-1:0] rows[16];

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int index = 0; index < 15; index++) begin
        rows[index] <= rows[index+1];
      end
      rows[15] <= row_in;
    end
  end

  assign head = rows[0];

endmodule
