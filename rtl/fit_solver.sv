// Robust affine fit of the 64 block displacements: least squares, then five Tukey reweighting passes.
module fit_solver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,
    input  logic        block_valid,
    input  logic [8:0]  block_u,
    input  logic [8:0]  block_v,
    input  logic [15:0] block_confidence,
    input  logic [15:0] conf_threshold,
    input  logic [7:0]  cutoff_multiple,
    input  logic        fit_abort,
    output logic        fit_busy,
    output logic        fit_done,
    output logic [31:0] param_a0,
    output logic [31:0] param_a1,
    output logic [31:0] param_a2,
    output logic [31:0] param_b0,
    output logic [31:0] param_b1,
    output logic [31:0] param_b2,
    output logic [6:0]  inliers,
    output logic        fit_degenerate,
    output logic        fit_aborted,
    output logic [15:0] fit_cycles,
    output logic        pass_end,
    output logic [6:0]  pass_weight_count
);

  // Steps of a pass. Pass 0 starts where the weight sweep reads its first row.
  localparam logic [6:0] STEP_SCALED_ISSUE = 7'd20;
  localparam logic [6:0] STEP_SCALED = 7'd23;
  localparam logic [6:0] STEP_SEED = 7'd24;
  localparam logic [6:0] STEP_CHECK_ISSUE = 7'd25;
  localparam logic [6:0] STEP_FLOOR_ISSUE = 7'd26;
  localparam logic [6:0] STEP_CORRECTION = 7'd28;
  localparam logic [6:0] STEP_REFINED_ISSUE = 7'd29;
  localparam logic [6:0] STEP_INVERSE = 7'd32;
  localparam logic [6:0] STEP_MANTISSA = 7'd33;
  localparam logic [6:0] STEP_BLOCKS = 7'd32;
  localparam logic [6:0] STEP_PRODUCT = 7'd38;
  localparam logic [6:0] STEP_NORMAL = 7'd39;
  localparam logic [6:0] STEP_SOLVE = 7'd71;
  localparam logic [6:0] STEP_END = 7'd118;
  localparam logic [2:0] LAST_PASS = 3'd5;

  // CONTROL STATE
  logic       running;
  logic [2:0] pass;
  logic [6:0] step;
  logic [5:0] block_count;
  logic [9:0] cycle_count;
  logic       degenerate;
  logic       first_pass;
  logic       residual_mode;

  logic       residual_phase;
  logic       accept;
  logic       start;
  logic       weight_zero;
  logic       abort_pass;
  logic       pass_over;
  logic       finish;
  logic       singular;
  logic       degenerate_now;
  logic [6:0] weight_count;
  logic [14:0] sum_w;

  assign residual_phase = running && (pass != 3'd0);
  assign accept = block_valid && !running;
  assign start = accept && (block_count == 6'd63);
  assign weight_zero = (sum_w == 15'd0);
  assign abort_pass = running && (step == STEP_SOLVE) && weight_zero;
  assign pass_over = abort_pass || (running && step == STEP_END);
  assign finish = pass_over && (abort_pass || pass == LAST_PASS);
  assign degenerate_now = degenerate || abort_pass || (step == STEP_END && singular);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= 3'd0;
      step <= 7'd0;
      block_count <= 6'd0;
      cycle_count <= 10'd0;
      degenerate <= 1'b0;
      first_pass <= 1'b0;
      residual_mode <= 1'b0;
    end else if (fit_abort) begin
      running <= 1'b0;
      block_count <= 6'd0;
      residual_mode <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      pass <= 3'd0;
      step <= STEP_BLOCKS;
      block_count <= 6'd0;
      cycle_count <= 10'd1;
      degenerate <= 1'b0;
      first_pass <= 1'b1;
    end else if (accept) begin
      block_count <= block_count + 6'd1;
    end else if (running) begin
      cycle_count <= cycle_count + 10'd1;
      degenerate <= degenerate_now;
      residual_mode <= residual_phase && step >= 7'd2 && step <= 7'd17;
      if (finish) begin
        running <= 1'b0;
      end else if (pass_over) begin
        pass <= pass + 3'd1;
        step <= 7'd0;
        first_pass <= 1'b0;
      end else begin
        step <= step + 7'd1;
      end
    end
  end

  // EVENTS
  // Busy stays high through the fit_done cycle so that the pulse is cleared
  // while the clock still runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_busy <= 1'b0;
      fit_done <= 1'b0;
      pass_end <= 1'b0;
      pass_weight_count <= 7'd0;
    end else begin
      fit_busy <= !fit_abort && (accept || block_count != 6'd0 || running);
      fit_done <= !fit_abort && finish;
      pass_end <= !fit_abort && pass_over;
      if (pass_over) begin
        pass_weight_count <= weight_count;
      end
    end
  end

  // BLOCK TABLE
  // Entries are {confident, u, v}, four blocks to a row.
  logic [56:0] arrival;
  logic [18:0] entry;
  logic        block_shift;
  logic [75:0] block_head;

  assign entry = {block_confidence >= conf_threshold, block_u, block_v};

  always_ff @(posedge clk) begin
    if (accept) begin
      arrival <= {entry, arrival[56:19]};
    end
  end

  assign block_shift = (accept && block_count[1:0] == 2'd3)
                     || (residual_phase && step >= 7'd1 && step <= 7'd16)
                     || (running && step >= 7'd33 && step <= 7'd63 && step[0]);

  fit_row_table #(.WIDTH(19)) u_blocks (
      .clk   (clk),
      .shift (block_shift),
      .row_in(running ? block_head : {entry, arrival}),
      .head  (block_head)
  );

  // PARAMETERS
  logic signed [27:0] params[6];   // a0, a1, a2, b0, b1, b2
  logic               param_write;
  logic [2:0]         param_index; // a0, b0, a1, b1, a2, b2
  logic signed [27:0] param_value;
  logic [2:0]         param_slot;

  assign param_slot = {1'b0, param_index[2:1]} + (param_index[0] ? 3'd3 : 3'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      for (int index = 0; index < 6; index++) begin
        params[index] <= 28'sd0;
      end
    end else if (param_write) begin
      params[param_slot] <= param_value;
    end
  end

  // RESIDUALS
  // The residual lanes run in both sweeps: once for Sum(w r), and again to
  // feed the weight stages, so that no residual table is needed.
  logic [6:0]  weight_row;
  logic [3:0]  base_row;
  logic [39:0] residuals;
  logic [35:0] weight_head;
  logic [23:0] residual_sum;

  assign weight_row = step - 7'd31;
  assign base_row = (step < 7'd31) ? step[3:0] : weight_row[4:1];

  fit_residual u_residual (
      .clk      (clk),
      .param_a0 (params[0]),
      .param_a1 (params[1]),
      .param_a2 (params[2]),
      .param_b0 (params[3]),
      .param_b1 (params[4]),
      .param_b2 (params[5]),
      .base_row (base_row),
      .block_row(block_head),
      .residuals(residuals)
  );

  // CUTOFF
  logic signed [63:0] accumulator;
  logic signed [37:0] cutoff_a;
  logic signed [24:0] cutoff_b;
  logic [1:0]         cutoff_select;
  logic               cutoff_issue;
  logic [12:0]        inverse;
  logic [4:0]         inverse_shift;

  always_comb begin
    case (step)
      STEP_SCALED_ISSUE: cutoff_select = 2'd0;
      STEP_CHECK_ISSUE:  cutoff_select = 2'd1;
      STEP_FLOOR_ISSUE:  cutoff_select = 2'd2;
      default:           cutoff_select = 2'd3;
    endcase
  end

  assign cutoff_issue = residual_phase && (step == STEP_SCALED_ISSUE || step == STEP_CHECK_ISSUE
                                           || step == STEP_FLOOR_ISSUE || step == STEP_REFINED_ISSUE);

  fit_cutoff u_cutoff (
      .clk              (clk),
      .rst_n            (rst_n),
      .accumulator      (accumulator),
      .residual_sum     (residual_sum),
      .weight_sum       (sum_w),
      .cutoff_multiple  (cutoff_multiple),
      .scaled_enable    (residual_phase && step == STEP_SCALED),
      .seed_enable      (residual_phase && step == STEP_SEED),
      .correction_enable(residual_phase && step == STEP_CORRECTION),
      .inverse_enable   (residual_phase && step == STEP_INVERSE),
      .mantissa_enable  (residual_phase && step == STEP_MANTISSA),
      .operand_select   (cutoff_select),
      .operand_a        (cutoff_a),
      .operand_b        (cutoff_b),
      .inverse          (inverse),
      .inverse_shift    (inverse_shift)
  );

  // WEIGHT SWEEP
  logic [17:0] weights;
  logic [17:0] effective;
  logic [17:0] weight_staging;
  logic [37:0] block_pair;
  logic [6:0]  normal_index;

  fit_weight u_weight (
      .clk          (clk),
      .residuals    (residuals),
      .previous     (weight_head),
      .residual_mode(residual_mode),
      .half         (step[0]),
      .first_pass   (first_pass),
      .inverse      (inverse),
      .inverse_shift(inverse_shift),
      .sum_enable   (residual_phase && step >= 7'd4 && step <= 7'd19),
      .sum_clear    (step == 7'd4),
      .weights      (weights),
      .residual_sum (residual_sum)
  );

  logic signed [17:0] sum_wx;
  logic signed [17:0] sum_wy;
  logic [18:0]        sum_wxx;
  logic signed [19:0] sum_wxy;
  logic [18:0]        sum_wyy;
  logic signed [22:0] sum_wu;
  logic signed [24:0] sum_wxu;
  logic signed [24:0] sum_wyu;
  logic signed [22:0] sum_wv;
  logic signed [24:0] sum_wxv;
  logic signed [24:0] sum_wyv;

  assign block_pair = step[0] ? block_head[75:38] : block_head[37:0];
  assign normal_index = step - STEP_PRODUCT;

  fit_normal u_normal (
      .clk       (clk),
      .block_pair(block_pair),
      .weights   (weights),
      .index     (normal_index[4:0]),
      .sum_enable(running && step >= STEP_NORMAL && step <= 7'd70),
      .sum_clear (step == STEP_NORMAL),
      .effective (effective),
      .sum_w     (sum_w),
      .sum_wx    (sum_wx),
      .sum_wy    (sum_wy),
      .sum_wxx   (sum_wxx),
      .sum_wxy   (sum_wxy),
      .sum_wyy   (sum_wyy),
      .sum_wu    (sum_wu),
      .sum_wxu   (sum_wxu),
      .sum_wyu   (sum_wyu),
      .sum_wv    (sum_wv),
      .sum_wxv   (sum_wxv),
      .sum_wyv   (sum_wyv),
      .count     (weight_count)
  );

  // WEIGHT TABLE
  // The first half of each row waits in the staging register.
  logic weight_shift;

  always_ff @(posedge clk) begin
    if (running && step >= STEP_NORMAL && step <= 7'd69 && step[0]) begin
      weight_staging <= effective;
    end
  end

  assign weight_shift = (residual_phase && step >= 7'd3 && step <= 7'd18)
                      || (running && step >= 7'd40 && step <= 7'd70 && !step[0]);

  fit_row_table #(.WIDTH(9)) u_weights (
      .clk   (clk),
      .shift (weight_shift),
      .row_in({effective, weight_staging}),
      .head  (weight_head)
  );

  // SOLVE
  logic [6:0] solve_step;

  assign solve_step = step - STEP_SOLVE;

  fit_solve u_solve (
      .clk         (clk),
      .rst_n       (rst_n),
      .solve_active(running && step >= STEP_SOLVE),
      .solve_step  (solve_step[5:0]),
      .sum_w       (sum_w),
      .sum_wx      (sum_wx),
      .sum_wy      (sum_wy),
      .sum_wxx     (sum_wxx),
      .sum_wxy     (sum_wxy),
      .sum_wyy     (sum_wyy),
      .sum_wu      (sum_wu),
      .sum_wxu     (sum_wxu),
      .sum_wyu     (sum_wyu),
      .sum_wv      (sum_wv),
      .sum_wxv     (sum_wxv),
      .sum_wyv     (sum_wyv),
      .cutoff_issue(cutoff_issue),
      .cutoff_a    (cutoff_a),
      .cutoff_b    (cutoff_b),
      .accumulator (accumulator),
      .singular    (singular),
      .param_write (param_write),
      .param_index (param_index),
      .param_value (param_value)
  );

  // RESULTS
  // These hold for a whole tile and change only at fit_done. They reach the
  // register file through the sequencer, so they take the reset through D.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      param_a0 <= 32'd0;
      param_a1 <= 32'd0;
      param_a2 <= 32'd0;
      param_b0 <= 32'd0;
      param_b1 <= 32'd0;
      param_b2 <= 32'd0;
      inliers <= 7'd0;
      fit_degenerate <= 1'b0;
      fit_aborted <= 1'b0;
      fit_cycles <= 16'd0;
    end else if (finish && !fit_abort) begin
      param_a0 <= 32'(params[0]);
      param_a1 <= 32'(params[1]);
      param_a2 <= 32'(params[2]);
      param_b0 <= 32'(params[3]);
      param_b1 <= 32'(params[4]);
      param_b2 <= 32'(params[5]);
      inliers <= weight_count;
      fit_degenerate <= degenerate_now;
      fit_aborted <= abort_pass;
      fit_cycles <= 16'(cycle_count) + 16'd1;
    end
  end

endmodule
