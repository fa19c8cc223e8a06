// Output FIFO and port register of the warped pixel stream.
module warp_output #(
    parameter int POINTER = 4
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       sync_rst_n,
    input  logic       result_valid,
    input  logic [7:0] result,
    input  logic       result_last,
    input  logic       wrp_tready,
    output logic [7:0] wrp_tdata,
    output logic       wrp_tvalid,
    output logic       wrp_tlast,
    output logic       transfer          // (comb)
);

  localparam int DEPTH = 1 << POINTER;

  // FIFO

  // The engine issues a read only while fewer than DEPTH pixels lie between
  // their bank read and their transfer on the port, so a result always
  // finds a free entry.
  logic [8:0]         entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic               pop;

  assign transfer = wrp_tvalid && wrp_tready;
  assign pop = (count != '0) && (!wrp_tvalid || wrp_tready);

  always_ff @(posedge clk) begin
    if (result_valid) begin
      entry[write_pointer] <= {result_last, result};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER + 1)'(result_valid) - (POINTER + 1)'(pop);
    end
  end

  // The reset is unknown until its synchronizer has filled, so the check waits
  // for a known, released reset.
  overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(result_valid && !pop && count == (POINTER + 1)'(DEPTH)));

  // PORT REGISTER

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      wrp_tvalid <= 1'b0;
      wrp_tdata <= 8'd0;
      wrp_tlast <= 1'b0;
    end else if (pop) begin
      wrp_tvalid <= 1'b1;
      wrp_tdata <= entry[read_pointer][7:0];
      wrp_tlast <= entry[read_pointer][8];
    end else if (wrp_tready) begin
      wrp_tvalid <= 1'b0;
    end
  end

endmodule
