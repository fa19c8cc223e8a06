// Cherkasy-REG top level: reference and test stores, matching, fit, warp, sequencer and registers.
module cherkasy_reg #(
    parameter int MATCH_COLUMNS = 17
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    input  logic [63:0] ref_tdata,
    input  logic        ref_tvalid,
    input  logic        ref_tlast,
    output logic        ref_tready,

    input  logic [63:0] tst_tdata,
    input  logic        tst_tvalid,
    input  logic        tst_tlast,
    output logic        tst_tready,

    output logic [7:0]  wrp_tdata,
    output logic        wrp_tvalid,
    output logic        wrp_tlast,
    input  logic        wrp_tready,

    output logic [31:0] rec_tdata,
    output logic        rec_tvalid,
    output logic        rec_tlast,
    input  logic        rec_tready,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        scan_en,
    input  logic        test_mode
);

  // RESETS

  // The sync_ resets lead by one cycle and go only to flops that take the
  // reset through D, so that both kinds of flop change at the same edge.
  logic core_rst_n;
  logic core_sync_rst_n;
  logic register_rst_n;
  logic register_sync_rst_n;

  reset_sync u_core_reset (
      .clk         (clk),
      .reset_in_n  (rst_n),
      .test_mode   (test_mode),
      .reset_out_n (core_rst_n),
      .sync_reset_n(core_sync_rst_n)
  );

  reset_sync u_axi_reset (
      .clk         (axi_clk),
      .reset_in_n  (axi_rst_n),
      .test_mode   (test_mode),
      .reset_out_n (register_rst_n),
      .sync_reset_n(register_sync_rst_n)
  );

  // CLOCK GATES

  logic match_clock_enable;
  logic fit_clock_enable;
  logic warp_clock_enable;
  logic match_clk;
  logic fit_clk;
  logic warp_clk;
  logic match_gate_open;
  logic fit_gate_open;
  logic warp_gate_open;

  // The gates stay open while the early reset is low, so that every gated
  // flop that takes the reset through D sees the same edge as the rest of the
  // domain, even while the sequencer's enables are still unknown at power-up.
  assign match_gate_open = match_clock_enable | ~core_sync_rst_n;
  assign fit_gate_open = fit_clock_enable | ~core_sync_rst_n;
  assign warp_gate_open = warp_clock_enable | ~core_sync_rst_n;

  clock_gate u_match_clock_gate (
      .clk        (clk),
      .enable     (match_gate_open),
      .test_enable(scan_en),
      .gated_clk  (match_clk)
  );

  clock_gate u_fit_clock_gate (
      .clk        (clk),
      .enable     (fit_gate_open),
      .test_enable(scan_en),
      .gated_clk  (fit_clk)
  );

  clock_gate u_warp_clock_gate (
      .clk        (clk),
      .enable     (warp_gate_open),
      .test_enable(scan_en),
      .gated_clk  (warp_clk)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // STORES

  logic         load_start;
  logic         warp_select;
  logic         ref_tile_end;
  logic         ref_framing_error;
  logic         pair_abort;
  logic         pair_drop;
  logic         test_tile_bad;
  logic         test_tile_held;
  logic         test_tile_parity;
  logic         match_bank_read;
  logic [71:0]  match_bank_address;
  logic         warp_bank_read;
  logic [71:0]  warp_bank_address;
  logic [255:0] bank_data;
  logic         strip_read;
  logic         strip_select;
  logic [8:0]   strip_address;
  logic [31:0]  strip_data;
  logic [1:0]   strip_full;
  logic [1:0]   strip_release;

  reference_store u_reference_store (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .sync_rst_n        (core_sync_rst_n),
      .ref_tdata         (ref_tdata),
      .ref_tvalid        (ref_tvalid),
      .ref_tlast         (ref_tlast),
      .ref_tready        (ref_tready),
      .load_start        (load_start),
      .warp_select       (warp_select),
      .ref_tile_end      (ref_tile_end),
      .ref_framing_error (ref_framing_error),
      .match_bank_read   (match_bank_read),
      .match_bank_address(match_bank_address),
      .warp_bank_read    (warp_bank_read),
      .warp_bank_address (warp_bank_address),
      .bank_data         (bank_data)
  );

  test_store u_test_store (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .sync_rst_n      (core_sync_rst_n),
      .tst_tdata       (tst_tdata),
      .tst_tvalid      (tst_tvalid),
      .tst_tlast       (tst_tlast),
      .tst_tready      (tst_tready),
      .pair_abort      (pair_abort),
      .pair_drop       (pair_drop),
      .test_tile_bad   (test_tile_bad),
      .test_tile_held  (test_tile_held),
      .test_tile_parity(test_tile_parity),
      .strip_read      (strip_read),
      .strip_select    (strip_select),
      .strip_address   (strip_address),
      .strip_data      (strip_data),
      .strip_full      (strip_full),
      .strip_release   (strip_release)
  );

  // MATCHING

  logic                            match_start;
  logic                            match_abort;
  logic                            match_busy;
  logic                            match_done;
  logic [8*(MATCH_COLUMNS+15)-1:0] reference_row;
  logic [127:0]                    test_row;
  logic                            row_first;
  logic                            row_last;
  logic [16*MATCH_COLUMNS-1:0]     column_sad;
  logic [MATCH_COLUMNS-1:0]        column_valid;
  logic                            block_valid;
  logic [8:0]                      block_u;
  logic [8:0]                      block_v;
  logic [15:0]                     block_confidence;

  match_fetch #(
      .MATCH_COLUMNS(MATCH_COLUMNS)
  ) u_match_fetch (
      .clk          (match_clk),
      .rst_n        (core_rst_n),
      .match_start  (match_start),
      .match_abort  (match_abort),
      .bank_read    (match_bank_read),
      .bank_address (match_bank_address),
      .bank_data    (bank_data),
      .strip_read   (strip_read),
      .strip_select (strip_select),
      .strip_address(strip_address),
      .strip_data   (strip_data),
      .strip_full   (strip_full),
      .strip_release(strip_release),
      .reference_row(reference_row),
      .test_row     (test_row),
      .row_first    (row_first),
      .row_last     (row_last)
  );

  // Column c takes the 16 reference pixels that start at pixel c of the row.
  for (genvar c = 0; c < MATCH_COLUMNS; c++) begin : g_column
    match_column u_column (
        .clk        (match_clk),
        .rst_n      (core_rst_n),
        .match_abort(match_abort),
        .reference  (reference_row[8*c +: 128]),
        .test       (test_row),
        .row_first  (row_first),
        .row_last   (row_last),
        .sad        (column_sad[16*c +: 16]),
        .sad_valid  (column_valid[c])
    );
  end

  match_peak #(
      .MATCH_COLUMNS(MATCH_COLUMNS)
  ) u_match_peak (
      .clk             (match_clk),
      .rst_n           (core_rst_n),
      .match_start     (match_start),
      .match_abort     (match_abort),
      .column_sad      (column_sad),
      .column_valid    (column_valid),
      .block_valid     (block_valid),
      .block_u         (block_u),
      .block_v         (block_v),
      .block_confidence(block_confidence),
      .match_done      (match_done),
      .match_busy      (match_busy)
  );

  // FIT

  logic        fit_abort;
  logic        fit_busy;
  logic        fit_done;
  logic [15:0] conf_threshold;
  logic [7:0]  cutoff_multiple;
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

  // The pass-end outputs are left open in the base revision.
  fit_solver u_fit_solver (
      .clk              (fit_clk),
      .rst_n            (core_rst_n),
      .sync_rst_n       (core_sync_rst_n),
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
      .pass_end         (),
      .pass_weight_count()
  );

  // WARP

  logic        warp_start;
  logic [15:0] sequence_number;
  logic        warp_busy;
  logic        warp_reads_done;

  // The record is watched at the port, so warp_done is left open.
  warp_engine u_warp_engine (
      .clk            (warp_clk),
      .rst_n          (core_rst_n),
      .sync_rst_n     (core_sync_rst_n),
      .warp_start     (warp_start),
      .param_a0       (param_a0),
      .param_a1       (param_a1),
      .param_a2       (param_a2),
      .param_b0       (param_b0),
      .param_b1       (param_b1),
      .param_b2       (param_b2),
      .inliers        (inliers),
      .fit_status     ({fit_aborted, fit_degenerate}),
      .sequence_number(sequence_number),
      .bank_data      (bank_data),
      .wrp_tready     (wrp_tready),
      .rec_tready     (rec_tready),
      .warp_busy      (warp_busy),
      .bank_read      (warp_bank_read),
      .bank_address   (warp_bank_address),
      .warp_reads_done(warp_reads_done),
      .wrp_tdata      (wrp_tdata),
      .wrp_tvalid     (wrp_tvalid),
      .wrp_tlast      (wrp_tlast),
      .rec_tdata      (rec_tdata),
      .rec_tvalid     (rec_tvalid),
      .rec_tlast      (rec_tlast),
      .warp_done      ()
  );

  // SEQUENCER

  logic        enable_setting;
  logic [15:0] conf_threshold_setting;
  logic [7:0]  cutoff_multiple_setting;
  logic        status_busy;
  logic [31:0] last_a0;
  logic [31:0] last_a1;
  logic [31:0] last_a2;
  logic [31:0] last_b0;
  logic [31:0] last_b1;
  logic [31:0] last_b2;
  logic [6:0]  last_inliers;
  logic [15:0] last_fit_cycles;
  logic        record_event;
  logic        drop_event;
  logic [1:0]  event_flags;

  tile_sequencer u_tile_sequencer (
      .clk                    (clk),
      .rst_n                  (core_rst_n),
      .sync_rst_n             (core_sync_rst_n),
      .enable_setting         (enable_setting),
      .conf_threshold_setting (conf_threshold_setting),
      .cutoff_multiple_setting(cutoff_multiple_setting),
      .conf_threshold         (conf_threshold),
      .cutoff_multiple        (cutoff_multiple),
      .load_start             (load_start),
      .warp_select            (warp_select),
      .ref_tile_end           (ref_tile_end),
      .ref_framing_error      (ref_framing_error),
      .pair_abort             (pair_abort),
      .pair_drop              (pair_drop),
      .test_tile_bad          (test_tile_bad),
      .test_tile_held         (test_tile_held),
      .test_tile_parity       (test_tile_parity),
      .match_start            (match_start),
      .match_abort            (match_abort),
      .fit_abort              (fit_abort),
      .match_busy             (match_busy),
      .match_done             (match_done),
      .fit_busy               (fit_busy),
      .fit_done               (fit_done),
      .fit_cycles             (fit_cycles),
      .warp_start             (warp_start),
      .sequence_number        (sequence_number),
      .warp_busy              (warp_busy),
      .warp_reads_done        (warp_reads_done),
      .rec_tdata              (rec_tdata),
      .rec_tvalid             (rec_tvalid),
      .rec_tlast              (rec_tlast),
      .rec_tready             (rec_tready),
      .match_clock_enable     (match_clock_enable),
      .fit_clock_enable       (fit_clock_enable),
      .warp_clock_enable      (warp_clock_enable),
      .status_busy            (status_busy),
      .last_a0                (last_a0),
      .last_a1                (last_a1),
      .last_a2                (last_a2),
      .last_b0                (last_b0),
      .last_b1                (last_b1),
      .last_b2                (last_b2),
      .last_inliers           (last_inliers),
      .last_fit_cycles        (last_fit_cycles),
      .record_event           (record_event),
      .drop_event             (drop_event),
      .event_flags            (event_flags)
  );

  // REGISTERS

  register_file u_register_file (
      .axi_clk                (axi_clk),
      .axi_rst_n              (register_rst_n),
      .sync_rst_n             (register_sync_rst_n),
      .s_axi_awaddr           (s_axi_awaddr),
      .s_axi_awvalid          (s_axi_awvalid),
      .s_axi_awready          (s_axi_awready),
      .s_axi_wdata            (s_axi_wdata),
      .s_axi_wstrb            (s_axi_wstrb),
      .s_axi_wvalid           (s_axi_wvalid),
      .s_axi_wready           (s_axi_wready),
      .s_axi_bresp            (s_axi_bresp),
      .s_axi_bvalid           (s_axi_bvalid),
      .s_axi_bready           (s_axi_bready),
      .s_axi_araddr           (s_axi_araddr),
      .s_axi_arvalid          (s_axi_arvalid),
      .s_axi_arready          (s_axi_arready),
      .s_axi_rdata            (s_axi_rdata),
      .s_axi_rresp            (s_axi_rresp),
      .s_axi_rvalid           (s_axi_rvalid),
      .s_axi_rready           (s_axi_rready),
      .status_busy            (status_busy),
      .last_a0                (last_a0),
      .last_a1                (last_a1),
      .last_a2                (last_a2),
      .last_b0                (last_b0),
      .last_b1                (last_b1),
      .last_b2                (last_b2),
      .last_inliers           (last_inliers),
      .last_fit_cycles        (last_fit_cycles),
      .record_event           (record_event),
      .drop_event             (drop_event),
      .event_flags            (event_flags),
      .enable_setting         (enable_setting),
      .conf_threshold_setting (conf_threshold_setting),
      .cutoff_multiple_setting(cutoff_multiple_setting)
  );

endmodule
