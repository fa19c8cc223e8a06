// Cramer solve of the fit's 3 x 3 normal equations on the shared multiplier.
module fit_solve (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               solve_active,
    input  logic [5:0]         solve_step,
    input  logic [14:0]        sum_w,
    input  logic signed [17:0] sum_wx,
    input  logic signed [17:0] sum_wy,
    input  logic [18:0]        sum_wxx,
    input  logic signed [19:0] sum_wxy,
    input  logic [18:0]        sum_wyy,
    input  logic signed [22:0] sum_wu,
    input  logic signed [24:0] sum_wxu,
    input  logic signed [24:0] sum_wyu,
    input  logic signed [22:0] sum_wv,
    input  logic signed [24:0] sum_wxv,
    input  logic signed [24:0] sum_wyv,
    input  logic               cutoff_issue,
    input  logic signed [37:0] cutoff_a,
    input  logic signed [24:0] cutoff_b,
    output logic signed [63:0] accumulator,
    output logic               singular,
    output logic               param_write,
    output logic [2:0]         param_index,     // a0, b0, a1, b1, a2, b2
    output logic signed [27:0] param_value
);

  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] ADD = 2'd1;
  localparam logic [1:0] SUBTRACT = 2'd2;
  localparam logic [1:0] ROUND = 2'd3;

  localparam logic [3:0] A_S = 4'd0;
  localparam logic [3:0] A_SX = 4'd1;
  localparam logic [3:0] A_SY = 4'd2;
  localparam logic [3:0] A_SXX = 4'd3;
  localparam logic [3:0] A_SXY = 4'd4;
  localparam logic [3:0] A_C00 = 4'd5;
  localparam logic [3:0] A_C01 = 4'd6;
  localparam logic [3:0] A_C02 = 4'd7;
  localparam logic [3:0] A_C11 = 4'd8;
  localparam logic [3:0] A_C12 = 4'd9;
  localparam logic [3:0] A_C22 = 4'd10;
  localparam logic [3:0] A_NUMERATOR = 4'd11;

  localparam logic [3:0] B_S = 4'd0;
  localparam logic [3:0] B_SX = 4'd1;
  localparam logic [3:0] B_SY = 4'd2;
  localparam logic [3:0] B_SXX = 4'd3;
  localparam logic [3:0] B_SXY = 4'd4;
  localparam logic [3:0] B_SYY = 4'd5;
  localparam logic [3:0] B_TU0 = 4'd6;
  localparam logic [3:0] B_TU1 = 4'd7;
  localparam logic [3:0] B_TU2 = 4'd8;
  localparam logic [3:0] B_TV0 = 4'd9;
  localparam logic [3:0] B_TV1 = 4'd10;
  localparam logic [3:0] B_TV2 = 4'd11;
  localparam logic [3:0] B_RECIPROCAL = 4'd12;

  // PROGRAM
  // One multiplier issue per step: {issue, operand A, operand B, operation}.
  logic [10:0] program_word;
  logic        program_issue;
  logic [3:0]  a_code;
  logic [3:0]  b_code;
  logic [1:0]  program_operation;

  always_comb begin
    case (solve_step)
      6'd0:    program_word = {1'b1, A_SXX, B_SYY, CLEAR};
      6'd1:    program_word = {1'b1, A_SXY, B_SXY, SUBTRACT};
      6'd2:    program_word = {1'b1, A_SY, B_SXY, CLEAR};
      6'd3:    program_word = {1'b1, A_SX, B_SYY, SUBTRACT};
      6'd4:    program_word = {1'b1, A_SX, B_SXY, CLEAR};
      6'd5:    program_word = {1'b1, A_SY, B_SXX, SUBTRACT};
      6'd6:    program_word = {1'b1, A_S, B_SYY, CLEAR};
      6'd7:    program_word = {1'b1, A_SY, B_SY, SUBTRACT};
      6'd8:    program_word = {1'b1, A_C00, B_S, CLEAR};
      6'd9:    program_word = {1'b1, A_C01, B_SX, ADD};
      6'd10:   program_word = {1'b1, A_C02, B_SY, ADD};
      6'd11:   program_word = {1'b1, A_SX, B_SY, CLEAR};
      6'd12:   program_word = {1'b1, A_S, B_SXY, SUBTRACT};
      6'd13:   program_word = {1'b1, A_S, B_SXX, CLEAR};
      6'd14:   program_word = {1'b1, A_SX, B_SX, SUBTRACT};
      6'd15:   program_word = {1'b1, A_C00, B_TU0, CLEAR};
      6'd16:   program_word = {1'b1, A_C01, B_TU1, ADD};
      6'd17:   program_word = {1'b1, A_C02, B_TU2, ADD};
      6'd18:   program_word = {1'b1, A_C00, B_TV0, CLEAR};
      6'd19:   program_word = {1'b1, A_C01, B_TV1, ADD};
      6'd20:   program_word = {1'b1, A_C02, B_TV2, ADD};
      6'd21:   program_word = {1'b1, A_C01, B_TU0, CLEAR};
      6'd22:   program_word = {1'b1, A_C11, B_TU1, ADD};
      6'd23:   program_word = {1'b1, A_C12, B_TU2, ADD};
      6'd24:   program_word = {1'b1, A_C01, B_TV0, CLEAR};
      6'd25:   program_word = {1'b1, A_C11, B_TV1, ADD};
      6'd26:   program_word = {1'b1, A_C12, B_TV2, ADD};
      6'd27:   program_word = {1'b1, A_C02, B_TU0, CLEAR};
      6'd28:   program_word = {1'b1, A_C12, B_TU1, ADD};
      6'd29:   program_word = {1'b1, A_C22, B_TU2, ADD};
      6'd30:   program_word = {1'b1, A_C02, B_TV0, CLEAR};
      6'd31:   program_word = {1'b1, A_C12, B_TV1, ADD};
      6'd32:   program_word = {1'b1, A_C22, B_TV2, ADD};
      6'd38:   program_word = {1'b1, A_NUMERATOR, B_RECIPROCAL, ROUND};
      6'd39:   program_word = {1'b1, A_NUMERATOR, B_RECIPROCAL, ROUND};
      6'd40:   program_word = {1'b1, A_NUMERATOR, B_RECIPROCAL, ROUND};
      6'd41:   program_word = {1'b1, A_NUMERATOR, B_RECIPROCAL, ROUND};
      6'd42:   program_word = {1'b1, A_NUMERATOR, B_RECIPROCAL, ROUND};
      6'd43:   program_word = {1'b1, A_NUMERATOR, B_RECIPROCAL, ROUND};
      default: program_word = {1'b0, A_S, B_S, CLEAR};
    endcase
  end

  assign program_issue = solve_active && program_word[10];
  assign a_code = program_word[9:6];
  assign b_code = program_word[5:2];
  assign program_operation = program_word[1:0];

  // COFACTORS
  logic signed [37:0] cofactor_00;
  logic signed [37:0] cofactor_01;
  logic signed [37:0] cofactor_02;
  logic signed [37:0] cofactor_11;
  logic signed [37:0] cofactor_12;
  logic signed [37:0] cofactor_22;

  always_ff @(posedge clk) begin
    if (solve_active && solve_step == 6'd4) begin
      cofactor_00 <= accumulator[37:0];
    end
    if (solve_active && solve_step == 6'd6) begin
      cofactor_01 <= accumulator[37:0];
    end
    if (solve_active && solve_step == 6'd8) begin
      cofactor_02 <= accumulator[37:0];
    end
    if (solve_active && solve_step == 6'd10) begin
      cofactor_11 <= accumulator[37:0];
    end
    if (solve_active && solve_step == 6'd15) begin
      cofactor_12 <= accumulator[37:0];
    end
    if (solve_active && solve_step == 6'd17) begin
      cofactor_22 <= accumulator[37:0];
    end
  end

  // DETERMINANT
  logic [5:0]  determinant_zeros;
  logic [50:0] determinant_normalized;
  logic [5:0]  determinant_length;
  logic [24:0] determinant_mantissa;
  logic [23:0] reciprocal;

  fit_leading #(.WIDTH(51)) u_determinant_leading (
      .value     (accumulator[50:0]),
      .count     (determinant_zeros),
      .normalized(determinant_normalized)
  );

  always_ff @(posedge clk) begin
    if (solve_active && solve_step == 6'd13) begin
      singular <= (accumulator == 64'sd0);
      determinant_length <= 6'd51 - determinant_zeros;
      determinant_mantissa <= determinant_normalized[50:26];
    end
  end

  fit_reciprocal u_reciprocal (
      .clk     (clk),
      .start   (solve_active && solve_step == 6'd14),
      .run     (solve_active && solve_step > 6'd14 && solve_step < 6'd38),
      .divisor (determinant_mantissa),
      .quotient(reciprocal)
  );

  // NUMERATORS
  // A numerator is held for one cycle while its leading bits are counted, then
  // keeps its top 38 bits and the shift that scales its product with the
  // reciprocal to 2^-16 pixel (a0, b0) or 2^-24 pixel per pixel.
  logic [63:0]        magnitude_bits;
  logic [5:0]         numerator_zeros;
  logic [63:0]        numerator_unused;
  logic signed [63:0] numerator_held;
  logic [5:0]         held_zeros;
  logic [4:0]         numerator_shift;
  logic signed [63:0] numerator_scaled;
  logic [6:0]         fraction_bits;
  logic [6:0]         product_shift;
  logic               numerator_enable;
  logic               queue_shift;
  logic signed [37:0] numerator_queue[6];
  logic [5:0]         shift_queue[6];

  assign magnitude_bits = accumulator ^ {64{accumulator[63]}};

  fit_leading #(.WIDTH(64)) u_numerator_leading (
      .value     (magnitude_bits),
      .count     (numerator_zeros),
      .normalized(numerator_unused)
  );

  always_ff @(posedge clk) begin
    numerator_held <= accumulator;
    held_zeros <= numerator_zeros;
  end

  assign numerator_shift = (held_zeros >= 6'd27) ? 5'd0 : 5'(6'd27 - held_zeros);
  assign numerator_scaled = numerator_held >>> numerator_shift;
  assign fraction_bits = (solve_step < 6'd27) ? 7'd12 : 7'd17;
  assign product_shift = 7'd23 + 7'(determinant_length) - fraction_bits - 7'(numerator_shift);

  always_comb begin
    case (solve_step)
      6'd21, 6'd24, 6'd27, 6'd30, 6'd33, 6'd36: numerator_enable = solve_active;
      default: numerator_enable = 1'b0;
    endcase
  end

  assign queue_shift = numerator_enable || (program_issue && a_code == A_NUMERATOR);

  always_ff @(posedge clk) begin
    if (queue_shift) begin
      for (int index = 0; index < 5; index++) begin
        numerator_queue[index] <= numerator_queue[index+1];
        shift_queue[index] <= shift_queue[index+1];
      end
      numerator_queue[5] <= numerator_scaled[37:0];
      shift_queue[5] <= product_shift[5:0];
    end
  end

  // MULTIPLIER
  logic signed [37:0] operand_a;
  logic signed [24:0] operand_b;
  logic [1:0]         operation;
  logic [5:0]         round_bit;

  always_comb begin
    case (a_code)
      A_S:         operand_a = 38'(sum_w);
      A_SX:        operand_a = 38'(sum_wx);
      A_SY:        operand_a = 38'(sum_wy);
      A_SXX:       operand_a = 38'(sum_wxx);
      A_SXY:       operand_a = 38'(sum_wxy);
      A_C00:       operand_a = cofactor_00;
      A_C01:       operand_a = cofactor_01;
      A_C02:       operand_a = cofactor_02;
      A_C11:       operand_a = cofactor_11;
      A_C12:       operand_a = cofactor_12;
      A_C22:       operand_a = cofactor_22;
      default:     operand_a = numerator_queue[0];
    endcase
    case (b_code)
      B_S:         operand_b = 25'(sum_w);
      B_SX:        operand_b = 25'(sum_wx);
      B_SY:        operand_b = 25'(sum_wy);
      B_SXX:       operand_b = 25'(sum_wxx);
      B_SXY:       operand_b = 25'(sum_wxy);
      B_SYY:       operand_b = 25'(sum_wyy);
      B_TU0:       operand_b = 25'(sum_wu);
      B_TU1:       operand_b = sum_wxu;
      B_TU2:       operand_b = sum_wyu;
      B_TV0:       operand_b = 25'(sum_wv);
      B_TV1:       operand_b = sum_wxv;
      B_TV2:       operand_b = sum_wyv;
      default:     operand_b = 25'(reciprocal);
    endcase
    if (cutoff_issue) begin
      operand_a = cutoff_a;
      operand_b = cutoff_b;
    end
  end

  assign operation = cutoff_issue ? CLEAR : program_operation;
  assign round_bit = shift_queue[0] - 6'd1;

  fit_mac u_mac (
      .clk        (clk),
      .rst_n      (rst_n),
      .issue      (program_issue || cutoff_issue),
      .operation  (operation),
      .round_bit  (round_bit),
      .operand_a  (operand_a),
      .operand_b  (operand_b),
      .accumulator(accumulator)
  );

  // PARAMETERS
  // The product shift follows its issue by the multiplier's three cycles.
  logic [5:0]         issued_shift[3];
  logic signed [63:0] parameter_full;

  always_ff @(posedge clk) begin
    issued_shift[0] <= shift_queue[0];
    issued_shift[1] <= issued_shift[0];
    issued_shift[2] <= issued_shift[1];
  end

  assign parameter_full = accumulator >>> issued_shift[2];
  assign param_value = parameter_full[27:0];
  assign param_write = solve_active && !singular && solve_step >= 6'd41 && solve_step <= 6'd46;
  assign param_index = 3'(solve_step - 6'd41);

  always_ff @(posedge clk) begin
    if (param_write) begin
      parameter_range : assert (parameter_full[63:27] == {37{parameter_full[27]}});
    end
  end

endmodule
