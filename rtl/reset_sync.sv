// Two-stage reset synchronizer that asserts and releases on a clock edge.
module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // No asynchronous clear here: the port is sampled, so the domain enters and
  // leaves reset only at its own clock edge.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  // The tester drives the reset directly in test mode.
  assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
