// Normal-equation sums and weight count of the weight sweep, two blocks a cycle.
module fit_normal (
    input  logic               clk,
    input  logic [37:0]        block_pair,    // {confident, u, v} of the two entries at the difference stage
    input  logic [17:0]        weights,       // from the weight stage
    input  logic [4:0]         index,         // sweep cycle of the product stage
    input  logic               sum_enable,
    input  logic               sum_clear,
    output logic [17:0]        effective,     // gated weights, lane 0 in bits 8:0
    output logic [14:0]        sum_w,
    output logic signed [17:0] sum_wx,
    output logic signed [17:0] sum_wy,
    output logic [18:0]        sum_wxx,
    output logic signed [19:0] sum_wxy,
    output logic [18:0]        sum_wyy,
    output logic signed [22:0] sum_wu,
    output logic signed [24:0] sum_wxu,
    output logic signed [24:0] sum_wyu,
    output logic signed [22:0] sum_wv,
    output logic signed [24:0] sum_wxv,
    output logic signed [24:0] sum_wyv,
    output logic [6:0]         count
);

  // BLOCK DELAY
  // The entries wait out the residual and weight stages.
  logic [37:0] delayed[6];

  always_ff @(posedge clk) begin
    delayed[0] <= block_pair;
    for (int stage = 1; stage < 6; stage++) begin
      delayed[stage] <= delayed[stage-1];
    end
  end

  // PRODUCT STAGE
  // Lane l of sweep cycle i holds bx = 2 (i mod 4) + l and by = i div 4, so
  // X1 = X0 + 2 and both lanes share Y. The lane pair is summed here in that form.
  logic [8:0]         gated[2];
  logic signed [8:0]  block_u[2];
  logic signed [8:0]  block_v[2];
  logic signed [3:0]  x0_next;
  logic signed [3:0]  x1_next;
  logic signed [10:0] gated_pair;
  logic signed [12:0] pair_wx;
  logic [14:0]        pair_wxx;
  logic signed [17:0] pair_wu;
  logic signed [16:0] lane1_wu;
  logic signed [17:0] pair_wv;
  logic signed [16:0] lane1_wv;
  logic signed [3:0]  x0;
  logic signed [3:0]  y;

  for (genvar lane = 0; lane < 2; lane++) begin : g_entry
    logic [18:0] entry;

    assign entry = delayed[5][19*lane+18:19*lane];
    assign gated[lane] = entry[18] ? weights[9*lane+8:9*lane] : 9'd0;
    assign block_u[lane] = entry[17:9];
    assign block_v[lane] = entry[8:0];
  end

  assign x0_next = {~index[1], index[0], 2'b01};
  assign x1_next = {~index[1], index[0], 2'b11};
  assign gated_pair = $signed({2'b00, gated[0]}) + $signed({2'b00, gated[1]});

  always_ff @(posedge clk) begin
    effective <= {gated[1], gated[0]};
    pair_wx <= 13'(gated_pair * x0_next) + 13'({gated[1], 1'b0});
    pair_wxx <= 15'(gated[0] * 6'(x0_next * x0_next)) + 15'(gated[1] * 6'(x1_next * x1_next));
    pair_wu <= 18'($signed({1'b0, gated[0]}) * block_u[0]) + 18'($signed({1'b0, gated[1]}) * block_u[1]);
    lane1_wu <= 17'($signed({1'b0, gated[1]}) * block_u[1]);
    pair_wv <= 18'($signed({1'b0, gated[0]}) * block_v[0]) + 18'($signed({1'b0, gated[1]}) * block_v[1]);
    lane1_wv <= 17'($signed({1'b0, gated[1]}) * block_v[1]);
    x0 <= x0_next;
    y <= {~index[4], index[3:2], 1'b1};
  end

  // ACCUMULATE STAGE
  logic [9:0]         pair_w;
  logic signed [10:0] pair_w_signed;
  logic [5:0]         y_square;

  assign pair_w = 10'(effective[8:0]) + 10'(effective[17:9]);
  assign pair_w_signed = $signed({1'b0, pair_w});
  assign y_square = 6'(y * y);

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum_w <= (sum_clear ? 15'd0 : sum_w) + 15'(pair_w);
      sum_wx <= (sum_clear ? 18'sd0 : sum_wx) + 18'(pair_wx);
      sum_wy <= (sum_clear ? 18'sd0 : sum_wy) + 18'(pair_w_signed * y);
      sum_wxx <= (sum_clear ? 19'd0 : sum_wxx) + 19'(pair_wxx);
      sum_wxy <= (sum_clear ? 20'sd0 : sum_wxy) + 20'(pair_wx * y);
      sum_wyy <= (sum_clear ? 19'd0 : sum_wyy) + 19'(pair_w * y_square);
      sum_wu <= (sum_clear ? 23'sd0 : sum_wu) + 23'(pair_wu);
      sum_wxu <= (sum_clear ? 25'sd0 : sum_wxu) + 25'(pair_wu * x0) + (25'(lane1_wu) <<< 1);
      sum_wyu <= (sum_clear ? 25'sd0 : sum_wyu) + 25'(pair_wu * y);
      sum_wv <= (sum_clear ? 23'sd0 : sum_wv) + 23'(pair_wv);
      sum_wxv <= (sum_clear ? 25'sd0 : sum_wxv) + 25'(pair_wv * x0) + (25'(lane1_wv) <<< 1);
      sum_wyv <= (sum_clear ? 25'sd0 : sum_wyv) + 25'(pair_wv * y);
      count <= (sum_clear ? 7'd0 : count) + 7'(effective[8:0] != 9'd0) + 7'(effective[17:9] != 9'd0);
    end
  end

endmodule
