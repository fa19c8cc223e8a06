// Keys bicubic weights (a = -0.5) of the four taps for a 6-bit phase, in units of 2^-12.
module warp_coefficients (
    input  logic [5:0]  phase,
    output logic [8:0]  minus_weight0,     // -C0, 0..303
    output logic [12:0] weight1,           // C1, 0..4096
    output logic [11:0] weight2,           // C2, 0..4093
    output logic [8:0]  minus_weight3      // -C3, 0..303
);

  // Exact weights in 2^-19 rounded half up to 2^-12. The tap nearest the
  // sample point takes the remainder, so every row sums to exactly 4096 and
  // a flat area passes unchanged. The outer taps are never positive.
  function automatic logic [42:0] table_row(input integer p);
    integer exact [4];
    integer rounded [4];
    integer nearest;
    integer others;
    logic [8:0]  tap0;
    logic [12:0] tap1;
    logic [11:0] tap2;
    logic [8:0]  tap3;
    exact[0] = -p * p * p + 128 * p * p - 4096 * p;
    exact[1] = 3 * p * p * p - 320 * p * p + 524288;
    exact[2] = -3 * p * p * p + 256 * p * p + 4096 * p;
    exact[3] = p * p * p - 64 * p * p;
    for (int k = 0; k < 4; k++) begin
      rounded[k] = (exact[k] + 64) >>> 7;
    end
    nearest = (p <= 32) ? 1 : 2;
    others = 0;
    for (int k = 0; k < 4; k++) begin
      if (k != nearest) begin
        others = others + rounded[k];
      end
    end
    rounded[nearest] = 4096 - others;
    tap0 = 9'(-rounded[0]);
    tap1 = 13'(rounded[1]);
    tap2 = 12'(rounded[2]);
    tap3 = 9'(-rounded[3]);
    return {tap3, tap2, tap1, tap0};
  endfunction

  logic [42:0] rows [64];

  for (genvar p = 0; p < 64; p++) begin : g_row
    assign rows[p] = table_row(p);
  end

  assign {minus_weight3, weight2, weight1, minus_weight0} = rows[phase];

endmodule
