`timescale 1ns / 1ps

module fit_solver_tb;

  localparam int CASE_WORDS = 80;
  localparam int MAX_CASES = 1024;
  localparam int LATENCY_LIMIT = 900;
  localparam int DONE_TIMEOUT = 1200;
  localparam logic [15:0] NO_ABORT = 16'hFFFF;
  localparam string VECTORS = "tests/cases/fit/vectors.hex";

  logic [63:0] vectors[1 + MAX_CASES * CASE_WORDS];

  logic        clk = 1'b0;
  logic        sync_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        block_valid = 1'b0;
  logic [8:0]  block_u = '0;
  logic [8:0]  block_v = '0;
  logic [15:0] block_confidence = '0;
  logic [15:0] conf_threshold = '0;
  logic [7:0]  cutoff_multiple = '0;
  logic        fit_abort = 1'b0;
  logic        fit_busy;
  logic        fit_done;
  logic [31:0] param_a0;
  logic [31:0] param_a1;
  logic [31:0] param_a2;
  logic [31:0] param_b0;
  logic [31:0] param_b1;
  logic [31:0] param_b2;
  logic [6:0]  inliers;
  logic        fit_degenerate;
  logic        fit_aborted;
  logic [15:0] fit_cycles;
  logic        pass_end;
  logic [6:0]  pass_weight_count;

  always #4 clk = ~clk;

  // rst_n follows sync_rst_n by one cycle, as the synchronizer's last stage does.
  always @(posedge clk) begin
    rst_n <= sync_rst_n;
  end

  fit_solver dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .sync_rst_n       (sync_rst_n),
      .block_valid      (block_valid),
      .block_u          (block_u),
      .block_v          (block_v),
      .block_confidence (block_confidence),
      .conf_threshold   (conf_threshold),
      .cutoff_multiple  (cutoff_multiple),
      .fit_abort        (fit_abort),
      .fit_busy         (fit_busy),
      .fit_done         (fit_done),
      .param_a0         (param_a0),
      .param_a1         (param_a1),
      .param_a2         (param_a2),
      .param_b0         (param_b0),
      .param_b1         (param_b1),
      .param_b2         (param_b2),
      .inliers          (inliers),
      .fit_degenerate   (fit_degenerate),
      .fit_aborted      (fit_aborted),
      .fit_cycles       (fit_cycles),
      .pass_end         (pass_end),
      .pass_weight_count(pass_weight_count)
  );

  // EXPECTED RESULTS
  int          case_index = -1;
  int          failures = 0;
  int          failed_cases = 0;
  int          worst_cycles = 0;
  logic [31:0] expected_params[6];
  logic [63:0] expected_summary;
  logic [63:0] expected_passes[6];
  logic [31:0] held_params[6];
  logic [6:0]  held_inliers = '0;
  logic        held_degenerate = 1'b0;
  logic        held_aborted = 1'b0;
  logic [15:0] held_cycles = '0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 30) begin
      $display("FAIL case %0d: %s", case_index, text);
    end
  endfunction

  // MONITOR
  // Sampled at the rising edge, so every value is the one of the cycle that
  // just ended. The monitor keeps its own copy of the collect and fit states.
  typedef enum logic [1:0] {
    COLLECT,
    FIT
  } monitor_state_t;

  monitor_state_t state = COLLECT;
  int             cycle = 0;
  int             accepted = 0;
  int             start_cycle = 0;
  int             passes_seen = 0;
  bit             done_seen = 1'b0;
  int             done_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      state = COLLECT;
      accepted = 0;
    end else begin
      if (fit_busy !== ((state == COLLECT && accepted != 0) || state == FIT)) begin
        fail($sformatf("fit_busy %b at cycle %0d", fit_busy, cycle - start_cycle));
      end

      if (pass_end === 1'b1) begin
        if (state != FIT || passes_seen >= 6) begin
          fail("pass_end outside a fit");
        end else begin
          if (cycle - start_cycle != int'(expected_passes[passes_seen][31:16]) + 1) begin
            fail($sformatf("pass %0d ended at cycle %0d, expected %0d", passes_seen,
                           cycle - start_cycle, expected_passes[passes_seen][31:16] + 1));
          end
          if (pass_weight_count !== expected_passes[passes_seen][6:0]) begin
            fail($sformatf("pass %0d weight count %0d, expected %0d", passes_seen,
                           pass_weight_count, expected_passes[passes_seen][6:0]));
          end
          passes_seen++;
        end
      end else if (pass_end !== 1'b0) begin
        fail("pass_end unknown");
      end

      if (fit_done === 1'b1) begin
        if (state != FIT) begin
          fail("fit_done outside a fit");
        end else begin
          check_results();
        end
        state = COLLECT;
        accepted = 0;
        done_seen = 1'b1;
        done_count++;
      end else begin
        if (fit_done !== 1'b0) begin
          fail("fit_done unknown");
        end
        check_held();
      end

      if (fit_abort) begin
        state = COLLECT;
        accepted = 0;
      end else if (state == COLLECT && block_valid) begin
        accepted++;
        if (accepted == 64) begin
          state = FIT;
          start_cycle = cycle;
          passes_seen = 0;
          accepted = 0;
        end
      end
    end
    cycle++;
  end

  function automatic void check_held();
    logic [31:0] outputs[6];

    outputs = '{param_a0, param_a1, param_a2, param_b0, param_b1, param_b2};
    for (int index = 0; index < 6; index++) begin
      if (outputs[index] !== held_params[index]) begin
        fail($sformatf("parameter %0d changed to %h outside fit_done", index, outputs[index]));
      end
    end
    if (inliers !== held_inliers || fit_degenerate !== held_degenerate
        || fit_aborted !== held_aborted || fit_cycles !== held_cycles) begin
      fail("fit status changed outside fit_done");
    end
  endfunction

  function automatic void check_results();
    logic [31:0] outputs[6];
    int          measured;
    int          expected_count;

    outputs = '{param_a0, param_a1, param_a2, param_b0, param_b1, param_b2};
    measured = cycle - start_cycle;
    expected_count = int'(expected_summary[34:32]);
    for (int index = 0; index < 6; index++) begin
      if (outputs[index] !== expected_params[index]) begin
        fail($sformatf("parameter %0d is %h, expected %h", index, outputs[index], expected_params[index]));
      end
    end
    if (inliers !== expected_summary[22:16]) begin
      fail($sformatf("inliers %0d, expected %0d", inliers, expected_summary[22:16]));
    end
    if (fit_degenerate !== expected_summary[24] || fit_aborted !== expected_summary[25]) begin
      fail($sformatf("degenerate %b aborted %b, expected %b %b", fit_degenerate, fit_aborted,
                     expected_summary[24], expected_summary[25]));
    end
    if (fit_cycles !== expected_summary[15:0] || measured != int'(fit_cycles)) begin
      fail($sformatf("fit_cycles %0d, measured %0d, expected %0d", fit_cycles, measured,
                     expected_summary[15:0]));
    end
    if (measured > LATENCY_LIMIT) begin
      fail($sformatf("fit latency %0d over the limit of %0d", measured, LATENCY_LIMIT));
    end
    if (passes_seen != expected_count) begin
      fail($sformatf("%0d pass ends, expected %0d", passes_seen, expected_count));
    end
    if (measured > worst_cycles) begin
      worst_cycles = measured;
    end
    held_params = outputs;
    held_inliers = inliers;
    held_degenerate = fit_degenerate;
    held_aborted = fit_aborted;
    held_cycles = fit_cycles;
  endfunction

  // STIMULUS
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      block_valid = 1'b0;
      fit_abort = 1'b0;
    end
  endtask

  task automatic send_blocks(input int base, input int count, input bit abort_last);
    for (int block = 0; block < count; block++) begin
      logic [63:0] word;

      word = vectors[base+1+block];
      idle(int'(word[47:40]));
      @(negedge clk);
      block_valid = 1'b1;
      block_u = word[33:25];
      block_v = word[24:16];
      block_confidence = word[15:0];
      fit_abort = abort_last && (block == count - 1);
    end
  endtask

  task automatic run_case(input int index);
    int          base;
    logic [63:0] header;
    logic [15:0] abort_block;
    logic [15:0] abort_cycle;
    int          done_before;
    int          waited;

    base = 1 + index * CASE_WORDS;
    header = vectors[base];
    abort_block = header[63:48];
    abort_cycle = header[47:32];
    for (int word = 0; word < 6; word++) begin
      expected_params[word] = vectors[base+65+word][31:0];
      expected_passes[word] = vectors[base+72+word];
    end
    expected_summary = vectors[base+71];

    @(negedge clk);
    case_index = index;
    conf_threshold = header[23:8];
    cutoff_multiple = header[7:0];
    done_before = done_count;

    if (abort_block != NO_ABORT) begin
      send_blocks(base, int'(abort_block) + 1, 1'b1);
      idle(3);
    end else if (abort_cycle != NO_ABORT) begin
      send_blocks(base, 64, 1'b0);
      idle(int'(abort_cycle) - 1);
      @(negedge clk);
      block_valid = 1'b0;
      fit_abort = 1'b1;
      idle(3);
    end
    if (done_count != done_before) begin
      fail("fit_done after fit_abort");
    end

    send_blocks(base, 64, 1'b0);
    waited = 0;
    while (done_count == done_before && waited < DONE_TIMEOUT) begin
      idle(1);
      waited++;
    end
    if (done_count == done_before) begin
      fail("no fit_done");
    end
    idle(2);
  endtask

  int first_failures;
  int case_count;

  initial begin
    for (int index = 0; index < 6; index++) begin
      held_params[index] = '0;
    end
    $readmemh(VECTORS, vectors);
    if ($isunknown(vectors[0]) || vectors[0] == 0 || vectors[0] > MAX_CASES) begin
      $display("BENCH FAIL: no vectors in %s", VECTORS);
      $fatal(1);
    end
    case_count = int'(vectors[0]);

    idle(4);
    sync_rst_n = 1'b1;
    idle(3);

    for (int index = 0; index < case_count; index++) begin
      if ($isunknown(vectors[1+index*CASE_WORDS+71])) begin
        fail("vector file ends early");
        break;
      end
      first_failures = failures;
      run_case(index);
      if (failures != first_failures) begin
        failed_cases++;
      end
    end

    $display("FIGURE fit_cycles %0d", worst_cycles);
    $display("fit_solver unit bench: %0d cases, worst fit latency %0d cycles, limit %0d",
             case_count, worst_cycles, LATENCY_LIMIT);
    if (failures != 0) begin
      $display("BENCH FAIL");
      $display("%0d passed, %0d failed", case_count - failed_cases, failed_cases);
      $fatal(1);
    end
    $display("BENCH PASS");
    $display("%0d passed, %0d failed", case_count - failed_cases, failed_cases);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: timeout");
    $fatal(1);
  end

endmodule
