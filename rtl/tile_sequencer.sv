// Tile pair sequencing, bank port arbitration, unit clock enables and the core's register values.
module tile_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,

    input  logic        enable_setting,
    input  logic [15:0] conf_threshold_setting,
    input  logic [7:0]  cutoff_multiple_setting,
    output logic [15:0] conf_threshold,
    output logic [7:0]  cutoff_multiple,

    output logic        load_start,
    output logic        warp_select,
    input  logic        ref_tile_end,
    input  logic        ref_framing_error,

    output logic        pair_abort,
    output logic        pair_drop,
    input  logic        test_tile_bad,
    input  logic        test_tile_held,
    input  logic        test_tile_parity,

    output logic        match_start,
    output logic        match_abort,
    output logic        fit_abort,
    input  logic        match_busy,
    input  logic        match_done,
    input  logic        fit_busy,
    input  logic        fit_done,
    input  logic [15:0] fit_cycles,
    output logic        warp_start,
    output logic [15:0] sequence_number,
    input  logic        warp_busy,
    input  logic        warp_reads_done,

    input  logic [31:0] rec_tdata,
    input  logic        rec_tvalid,
    input  logic        rec_tlast,
    input  logic        rec_tready,

    output logic        match_clock_enable,
    output logic        fit_clock_enable,
    output logic        warp_clock_enable,

    output logic        status_busy,
    output logic [31:0] last_a0,
    output logic [31:0] last_a1,
    output logic [31:0] last_a2,
    output logic [31:0] last_b0,
    output logic [31:0] last_b1,
    output logic [31:0] last_b2,
    output logic [6:0]  last_inliers,
    output logic [15:0] last_fit_cycles,
    output logic        record_event,
    output logic        drop_event,
    output logic [1:0]  event_flags       // record: {aborted, degenerate}, drop: {test, reference}
);

  // PHASES

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    MATCH_ARM,
    MATCH,
    FIT,
    WARP_WAIT,
    WARP_ARM,
    WARP,
    DRAIN
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic   aborted;
  logic   ref_bad;

  logic   test_bad_now;
  logic   watching;
  logic   bad_now;
  logic   abort_now;
  logic   unit_abort_next;
  logic   drop_now;

  // The test store may already hold the next pair's tile, and its parity
  // tells the two apart.
  assign test_bad_now = test_tile_bad & (test_tile_parity == sequence_number[0]);
  assign watching = (phase == LOAD) | (phase == MATCH_ARM) | (phase == MATCH);
  assign bad_now = watching & (ref_framing_error | test_bad_now);
  assign abort_now = bad_now & ~aborted;
  assign unit_abort_next = abort_now & (phase == MATCH);
  assign drop_now = (phase == DRAIN) & test_tile_held & (test_tile_parity == sequence_number[0]);

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (enable_setting) begin
          phase_next = LOAD;
        end
      end
      LOAD: begin
        if (ref_tile_end) begin
          phase_next = (aborted | bad_now) ? DRAIN : MATCH_ARM;
        end
      end
      MATCH_ARM: begin
        phase_next = bad_now ? DRAIN : MATCH;
      end
      MATCH: begin
        if (bad_now) begin
          phase_next = DRAIN;
        end else if (match_done) begin
          phase_next = FIT;
        end
      end
      FIT: begin
        if (fit_done) begin
          phase_next = WARP_WAIT;
        end
      end
      WARP_WAIT: begin
        if (!warp_busy) begin
          phase_next = WARP_ARM;
        end
      end
      WARP_ARM: begin
        phase_next = WARP;
      end
      WARP: begin
        if (warp_reads_done) begin
          phase_next = IDLE;
        end
      end
      DRAIN: begin
        if (drop_now) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      aborted <= 1'b0;
      ref_bad <= 1'b0;
      load_start <= 1'b0;
      match_start <= 1'b0;
      warp_start <= 1'b0;
      pair_abort <= 1'b0;
      pair_drop <= 1'b0;
      match_abort <= 1'b0;
      warp_select <= 1'b0;
      sequence_number <= '0;
    end else begin
      phase <= phase_next;
      load_start <= (phase == IDLE) & enable_setting;
      match_start <= (phase == MATCH_ARM) & ~bad_now;
      warp_start <= phase == WARP_ARM;
      pair_abort <= abort_now;
      pair_drop <= drop_now;
      match_abort <= unit_abort_next;
      warp_select <= (phase_next == WARP_ARM) | (phase_next == WARP);
      if (phase == IDLE) begin
        aborted <= 1'b0;
        ref_bad <= 1'b0;
      end else begin
        aborted <= aborted | abort_now;
        ref_bad <= ref_bad | (watching & ref_framing_error);
      end
      if (warp_start | drop_now) begin
        sequence_number <= sequence_number + 16'd1;
      end
    end
  end

  // The fit takes the block results as matching makes them, so it keeps
  // the same abort.
  assign fit_abort = match_abort;

  // CONFIGURATION

  always_ff @(posedge clk) begin
    if ((phase == IDLE) & enable_setting) begin
      conf_threshold <= conf_threshold_setting;
      cutoff_multiple <= cutoff_multiple_setting;
    end
  end

  // CLOCK ENABLES

  // Each enable rises with the arming phase, one cycle ahead of the start
  // pulse, and stays on while the unit is busy. The enables are set during
  // reset so that every unit sees its reset clocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_clock_enable <= 1'b1;
      fit_clock_enable <= 1'b1;
      warp_clock_enable <= 1'b1;
    end else begin
      match_clock_enable <= (phase_next == MATCH_ARM) | (phase_next == MATCH) | match_busy | unit_abort_next;
      fit_clock_enable <= (phase_next == MATCH_ARM) | (phase_next == MATCH) | (phase_next == FIT) | fit_busy | unit_abort_next;
      warp_clock_enable <= (phase_next == WARP_ARM) | (phase_next == WARP) | warp_busy;
    end
  end

  // RECORD WATCH

  // watch_valid takes rst_n, not sync_rst_n, through D. rst_n falls only
  // after the edge at which the core enters reset, so a last word accepted
  // on that edge is still counted.
  logic        watch_valid;
  logic        watch_last;
  logic [31:0] watch_data;
  logic [2:0]  word_index;
  logic [15:0] pending_fit_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_valid <= 1'b0;
    end else begin
      watch_valid <= rec_tvalid & rec_tready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (watch_valid) begin
      word_index <= watch_last ? 3'd0 : word_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    watch_last <= rec_tlast;
    watch_data <= rec_tdata;
    if (warp_start) begin
      pending_fit_cycles <= fit_cycles;
    end
  end

  // LAST registers, read by the register file
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      last_a0 <= '0;
      last_a1 <= '0;
      last_a2 <= '0;
      last_b0 <= '0;
      last_b1 <= '0;
      last_b2 <= '0;
      last_inliers <= '0;
      last_fit_cycles <= '0;
    end else if (watch_valid) begin
      case (word_index)
        3'd0: last_a0 <= watch_data;
        3'd1: last_a1 <= watch_data;
        3'd2: last_a2 <= watch_data;
        3'd3: last_b0 <= watch_data;
        3'd4: last_b1 <= watch_data;
        3'd5: last_b2 <= watch_data;
        3'd6: last_inliers <= watch_data[6:0];
        3'd7: last_fit_cycles <= pending_fit_cycles;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= (phase != IDLE) | warp_busy;
    end
  end

  // EVENTS

  // Each event is held for two clk cycles, so exactly one axi_clk edge
  // samples it. The event flops have no reset: their triggers are held at
  // 0 in reset, so they clear within two cycles, and an event raised just
  // before a core reset still reaches the register file whole.
  logic record_trigger;
  logic record_second;
  logic drop_second;

  assign record_trigger = watch_valid & watch_last;

  always_ff @(posedge clk) begin
    record_second <= record_trigger;
    drop_second <= drop_now;
    record_event <= record_trigger | record_second;
    drop_event <= drop_now | drop_second;
    if (record_trigger) begin
      event_flags <= watch_data[1:0];
    end else if (drop_now) begin
      event_flags <= {test_tile_bad, ref_bad};
    end
  end

endmodule
