// Reciprocal of the Tukey cutoff from a table seed and one Newton step on the shared multiplier.
module fit_cutoff (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [63:0] accumulator,
    input  logic [23:0]        residual_sum,     // Sum(w r) of the residual sweep
    input  logic [14:0]        weight_sum,       // Sum(w) of the previous pass
    input  logic [7:0]         cutoff_multiple,
    input  logic               scaled_enable,    // accumulator holds m Sum(w r)
    input  logic               seed_enable,
    input  logic               correction_enable, // accumulator holds the seed check
    input  logic               inverse_enable,   // accumulator holds the refined product
    input  logic               mantissa_enable,
    input  logic [1:0]         operand_select,
    output logic signed [37:0] operand_a,
    output logic signed [24:0] operand_b,
    output logic [12:0]        inverse,          // g, in [2^12, 2^13)
    output logic [4:0]         inverse_shift     // r / c = (r g) >> shift, in units of 2^-10
);

  localparam logic [1:0] SELECT_SCALED = 2'd0;
  localparam logic [1:0] SELECT_CHECK = 2'd1;
  localparam logic [1:0] SELECT_FLOOR = 2'd2;

  logic [18:0] floor_sum;
  logic [31:0] scaled;
  logic [4:0]  scaled_zeros;
  logic [31:0] scaled_normalized;
  logic        at_floor;
  logic [4:0]  zeros;
  logic [15:0] mantissa;
  logic [8:0]  seed;
  logic [8:0]  seed_q;
  logic [25:0] check_error;
  logic [23:0] correction;
  logic [50:0] refined;
  logic [24:0] inverse_full;
  logic [24:0] inverse_q;
  logic [4:0]  inverse_zeros;
  logic [24:0] inverse_normalized;

  // Sixteen times the previous weight sum: D <= E means a cutoff under one residual step.
  assign floor_sum = {weight_sum, 4'd0};

  // SCALED SUM
  assign scaled = accumulator[31:0];

  fit_leading #(.WIDTH(32)) u_scaled_leading (
      .value     (scaled),
      .count     (scaled_zeros),
      .normalized(scaled_normalized)
  );

  always_ff @(posedge clk) begin
    if (scaled_enable) begin
      at_floor <= (scaled <= 32'(floor_sum));
      zeros <= scaled_zeros;
      mantissa <= scaled_normalized[31:16];
    end
  end

  // SEED
  // 2^16 / (129 + 2 i) rounded to nearest, i = bits 14:9 of the mantissa.
  always_comb begin
    case (mantissa[14:9])
      6'd0: seed = 9'd508;
      6'd1: seed = 9'd500;
      6'd2: seed = 9'd493;
      6'd3: seed = 9'd485;
      6'd4: seed = 9'd478;
      6'd5: seed = 9'd471;
      6'd6: seed = 9'd465;
      6'd7: seed = 9'd458;
      6'd8: seed = 9'd452;
      6'd9: seed = 9'd446;
      6'd10: seed = 9'd440;
      6'd11: seed = 9'd434;
      6'd12: seed = 9'd428;
      6'd13: seed = 9'd423;
      6'd14: seed = 9'd417;
      6'd15: seed = 9'd412;
      6'd16: seed = 9'd407;
      6'd17: seed = 9'd402;
      6'd18: seed = 9'd397;
      6'd19: seed = 9'd392;
      6'd20: seed = 9'd388;
      6'd21: seed = 9'd383;
      6'd22: seed = 9'd379;
      6'd23: seed = 9'd374;
      6'd24: seed = 9'd370;
      6'd25: seed = 9'd366;
      6'd26: seed = 9'd362;
      6'd27: seed = 9'd358;
      6'd28: seed = 9'd354;
      6'd29: seed = 9'd350;
      6'd30: seed = 9'd347;
      6'd31: seed = 9'd343;
      6'd32: seed = 9'd340;
      6'd33: seed = 9'd336;
      6'd34: seed = 9'd333;
      6'd35: seed = 9'd329;
      6'd36: seed = 9'd326;
      6'd37: seed = 9'd323;
      6'd38: seed = 9'd320;
      6'd39: seed = 9'd317;
      6'd40: seed = 9'd314;
      6'd41: seed = 9'd311;
      6'd42: seed = 9'd308;
      6'd43: seed = 9'd305;
      6'd44: seed = 9'd302;
      6'd45: seed = 9'd299;
      6'd46: seed = 9'd297;
      6'd47: seed = 9'd294;
      6'd48: seed = 9'd291;
      6'd49: seed = 9'd289;
      6'd50: seed = 9'd286;
      6'd51: seed = 9'd284;
      6'd52: seed = 9'd281;
      6'd53: seed = 9'd279;
      6'd54: seed = 9'd277;
      6'd55: seed = 9'd274;
      6'd56: seed = 9'd272;
      6'd57: seed = 9'd270;
      6'd58: seed = 9'd267;
      6'd59: seed = 9'd265;
      6'd60: seed = 9'd263;
      6'd61: seed = 9'd261;
      6'd62: seed = 9'd259;
      6'd63: seed = 9'd257;
      default: seed = 9'd257;
    endcase
  end

  always_ff @(posedge clk) begin
    if (seed_enable) begin
      seed_q <= seed;
    end
  end

  // NEWTON STEP
  assign check_error = 26'h200_0000 - accumulator[25:0];

  always_ff @(posedge clk) begin
    if (correction_enable) begin
      correction <= check_error[24:1];
    end
  end

  // RECIPROCAL
  // The refined product is E y0 (2^25 - D' y0) / 2, about E 2^31 / D'; shift by n + 7.
  assign refined = accumulator[50:0] >> (6'd39 - 6'(zeros));
  assign inverse_full = (|refined[50:24]) ? 25'h100_0000 : refined[24:0];

  always_ff @(posedge clk) begin
    if (inverse_enable) begin
      inverse_q <= at_floor ? 25'h100_0000 : inverse_full;
    end
  end

  fit_leading #(.WIDTH(25)) u_inverse_leading (
      .value     (inverse_q),
      .count     (inverse_zeros),
      .normalized(inverse_normalized)
  );

  // Reset to the floor values: pass 0 multiplies its zero residuals by g
  // before any cutoff has been formed, and must not read an unknown value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse <= 13'h1000;
      inverse_shift <= 5'd2;
    end else if (mantissa_enable) begin
      inverse <= inverse_normalized[24:12];
      inverse_shift <= 5'd2 + inverse_zeros;
    end
  end

  // MULTIPLIER OPERANDS
  always_comb begin
    case (operand_select)
      SELECT_SCALED: begin
        operand_a = 38'(cutoff_multiple);
        operand_b = 25'(residual_sum);
      end
      SELECT_CHECK: begin
        operand_a = 38'(mantissa);
        operand_b = 25'(seed_q);
      end
      SELECT_FLOOR: begin
        operand_a = 38'(floor_sum);
        operand_b = 25'(seed_q);
      end
      default: begin
        operand_a = accumulator[37:0];
        operand_b = 25'(correction);
      end
    endcase
  end

endmodule
