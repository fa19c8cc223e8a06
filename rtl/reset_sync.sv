// Reset synchronizer with an early output for flops that take the reset through D.
module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n,    // asynchronous clears
    output logic sync_reset_n    // reset through D, one cycle ahead
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;

  // No asynchronous clear here: the port is sampled, so the domain enters and
  // leaves reset only at its own clock edge. stage1 may go metastable, so it
  // feeds stage2 alone.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // A flop that takes stage2 through D changes at the same edge at which
  // stage3 clears or releases the asynchronous flops. The tester drives both
  // outputs directly in test mode.
  assign reset_out_n = test_mode ? reset_in_n : stage3_n;
  assign sync_reset_n = test_mode ? reset_in_n : stage2_n;

endmodule
