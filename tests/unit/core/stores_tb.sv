`timescale 1ns / 1ps

module stores_tb;

  logic clk;
  logic sync_rst_n;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // rst_n follows sync_rst_n by one cycle, as the synchronizer's last stage
  // does, so both kinds of flop enter and leave reset at the same edge. The
  // models below see rst_n.
  always @(posedge clk) begin
    rst_n <= sync_rst_n;
  end

  // DEVICE

  logic [63:0]  ref_tdata;
  logic         ref_tvalid;
  logic         ref_tlast;
  logic         ref_tready;
  logic [63:0]  tst_tdata;
  logic         tst_tvalid;
  logic         tst_tlast;
  logic         tst_tready;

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

  logic         match_start;
  logic         match_abort;
  logic         fit_abort;
  logic         match_busy;
  logic         match_done;
  logic         fit_busy;
  logic         fit_done;
  logic [15:0]  fit_cycles;
  logic         warp_start;
  logic [15:0]  sequence_number;
  logic         warp_busy;
  logic         warp_reads_done;
  logic [31:0]  rec_tdata;
  logic         rec_tvalid;
  logic         rec_tlast;
  logic         rec_tready;
  logic         match_clock_enable;
  logic         fit_clock_enable;
  logic         warp_clock_enable;
  logic         status_busy;
  logic [31:0]  last_a0;
  logic [31:0]  last_a1;
  logic [31:0]  last_a2;
  logic [31:0]  last_b0;
  logic [31:0]  last_b1;
  logic [31:0]  last_b2;
  logic [6:0]   last_inliers;
  logic [15:0]  last_fit_cycles;
  logic         record_event;
  logic         drop_event;
  logic [1:0]   event_flags;
  logic [15:0]  conf_threshold;
  logic [7:0]   cutoff_multiple;

  reference_store u_reference_store (
      .clk               (clk),
      .rst_n             (rst_n),
      .sync_rst_n        (sync_rst_n),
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
      .rst_n           (rst_n),
      .sync_rst_n      (sync_rst_n),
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

  tile_sequencer u_tile_sequencer (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .sync_rst_n             (sync_rst_n),
      .enable_setting         (1'b1),
      .conf_threshold_setting (16'h0123),
      .cutoff_multiple_setting(8'h45),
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

  // CHECKS

  int errors = 0;
  int checks = 0;

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      if (errors < 60) begin
        $display("ERROR at %0t: %s: got 0x%0x, expected 0x%0x", $time, what, got, want);
      end
    end
  endtask

  // TILE CONTENT

  function automatic logic [31:0] mix(input logic [31:0] seed);
    logic [31:0] x;
    x = seed * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // stream 0 is the reference, 1 the test; tile is the bench's tile number
  function automatic logic [63:0] beat_word(input int stream, input int tile, input int beat);
    logic [31:0] seed;
    seed = 32'(stream * 1000003 + tile * 4099 + beat * 2);
    return {mix(seed + 1), mix(seed)};
  endfunction

  function automatic logic [7:0] pixel(input int stream, input int tile, input int x, input int y);
    logic [63:0] word;
    word = beat_word(stream, tile, 16 * y + x / 8);
    return word[8 * (x % 8) +: 8];
  endfunction

  // Bank k, address a holds pixels 4w..4w+3 of row y.
  function automatic logic [31:0] bank_word(input int tile, input int bank, input int address);
    int y;
    int w;
    y = 4 * (address / 16) + bank / 2;
    w = 2 * (address % 16) + bank % 2;
    return {pixel(0, tile, 4 * w + 3, y), pixel(0, tile, 4 * w + 2, y), pixel(0, tile, 4 * w + 1, y), pixel(0, tile, 4 * w, y)};
  endfunction

  function automatic logic [31:0] strip_word(input int tile, input int strip, input int address);
    int y;
    int w;
    y = 16 * strip + address / 32;
    w = address % 32;
    return {pixel(1, tile, 4 * w + 3, y), pixel(1, tile, 4 * w + 2, y), pixel(1, tile, 4 * w + 1, y), pixel(1, tile, 4 * w, y)};
  endfunction

  // SCENARIO

  // Beats of each tile; tlast is always on the last beat. A core reset
  // follows the last record word of tile 8, and another one comes in the
  // middle of tile 9's matching, so tile 10 is pair 0 again.
  localparam int TILES = 11;
  int ref_beats [TILES] = '{2048, 1000, 2048, 2051, 2048, 2048, 2048, 2048, 2048, 2048, 2048};
  int tst_beats [TILES] = '{2048, 2048, 2053, 300, 100, 256, 2048, 200, 2048, 2048, 2048};

  // Expected events: kind 1 record, 2 drop, with the flags and the sequence
  typedef struct {
    int kind;
    int flags;
    int sequence_value;
    int tile;
    bit in_reset;
  } event_t;

  event_t expected_events [$];
  int     tile_offset = 0;     // bench tile number of sequencer pair 0

  initial begin
    expected_events.push_back('{1, 0, 0, 0, 0});
    expected_events.push_back('{2, 1, 0, 0, 0});
    expected_events.push_back('{2, 2, 0, 0, 0});
    expected_events.push_back('{2, 3, 0, 0, 0});
    expected_events.push_back('{2, 2, 0, 0, 0});
    expected_events.push_back('{2, 2, 0, 0, 0});
    expected_events.push_back('{2, 2, 0, 0, 0});
    expected_events.push_back('{1, 2, 6, 6, 0});
    expected_events.push_back('{1, 0, 8, 8, 1});
    expected_events.push_back('{1, 2, 0, 10, 0});
  end

  // SOURCES

  // A source presents a beat from one falling edge to the next; the beat
  // moves when tvalid and the tready seen at that edge were both high.
  int  ref_tile;
  int  ref_beat;
  bit  ref_ready_seen;
  int  tst_tile;
  int  tst_beat;
  bit  tst_ready_seen;
  bit  tst_ready_before;
  bit  sources_stopped;
  bit  ref_loading;
  int  ref_taken;

  task automatic present_ref();
    ref_tvalid = (ref_tile < TILES) && !sources_stopped && ($urandom_range(9) != 0);
    ref_tdata = beat_word(0, ref_tile, ref_beat);
    ref_tlast = ref_beat == ref_beats[ref_tile < TILES ? ref_tile : 0] - 1;
  endtask

  task automatic present_tst();
    tst_tvalid = (tst_tile < TILES) && !sources_stopped && ($urandom_range(5) != 0);
    tst_tdata = beat_word(1, tst_tile, tst_beat);
    tst_tlast = tst_beat == tst_beats[tst_tile < TILES ? tst_tile : 0] - 1;
  endtask

  task automatic source_step();
    if (ref_tvalid && ref_ready_seen) begin
      ref_taken++;
      if (ref_tlast) begin
        ref_tile++;
        ref_beat = 0;
      end else begin
        ref_beat++;
      end
    end
    if (!ref_tvalid || ref_ready_seen) begin
      present_ref();
    end
    ref_ready_seen = ref_tready;

    if (tst_tvalid && tst_ready_seen) begin
      if (tst_tlast) begin
        tst_tile++;
        tst_beat = 0;
      end else begin
        tst_beat++;
      end
    end
    if (!tst_tvalid || tst_ready_seen) begin
      present_tst();
    end
    if (tst_tready && tst_ready_before) begin
      errors++;
      $display("ERROR at %0t: tst_tready high in two cycles in a row", $time);
    end
    tst_ready_before = tst_tready;
    tst_ready_seen = tst_tready;

    // The reference port takes every cycle of a load up to its tlast.
    if (rst_n) begin
      if (ref_loading) begin
        expect_equal("ref_tready through the load", ref_tready, 1);
      end
      if (load_start) begin
        ref_loading = 1'b1;
      end else if (ref_tvalid && ref_tready && ref_tlast) begin
        ref_loading = 1'b0;
      end
    end else begin
      ref_loading = 1'b0;
    end
  endtask

  // MATCHING MODEL

  typedef enum {
    M_IDLE,
    M_BANKS,
    M_WAIT,
    M_STRIP,
    M_DONE
  } match_state_t;

  match_state_t match_state;
  int           match_tile;
  int           match_count;
  int           match_row;
  int           matches_started;
  int           matches_aborted;
  int           pairs_started;
  int           read_address [3];
  bit           read_valid [3];

  task automatic match_step();
    match_bank_read = 1'b0;
    strip_read = 1'b0;
    strip_release = 2'b00;
    match_done = 1'b0;

    // Reads issued three falling edges ago return now.
    if (read_valid[2]) begin
      if (match_state == M_BANKS) begin
        for (int k = 0; k < 8; k++) begin
          expect_equal($sformatf("bank %0d word %0d of tile %0d", k, read_address[2], match_tile), bank_data[32 * k +: 32], bank_word(match_tile, k, read_address[2]));
        end
      end else if (match_state == M_STRIP) begin
        expect_equal("strip word", strip_data, strip_word(match_tile, match_row, read_address[2]));
      end
    end
    for (int d = 2; d > 0; d--) begin
      read_valid[d] = read_valid[d - 1];
      read_address[d] = read_address[d - 1];
    end
    read_valid[0] = 1'b0;

    if (load_start) begin
      pairs_started++;
    end

    if (!rst_n) begin
      match_state = M_IDLE;
      match_busy = 1'b0;
    end else if (match_abort) begin
      matches_aborted++;
      match_state = M_IDLE;
      match_busy = 1'b0;
    end else begin
      case (match_state)
        M_IDLE: begin
          if (match_start) begin
            matches_started++;
            match_tile = pairs_started - 1 + tile_offset;
            match_state = M_BANKS;
            match_count = 0;
            match_busy = 1'b1;
          end
        end
        M_BANKS: begin
          if (match_count < 512) begin
            match_bank_read = 1'b1;
            match_bank_address = {8{9'(match_count)}};
            read_valid[0] = 1'b1;
            read_address[0] = match_count;
          end else if (match_count == 515) begin
            match_state = M_WAIT;
            match_row = 0;
          end
          match_count++;
        end
        M_WAIT: begin
          if (strip_full[match_row % 2]) begin
            match_state = M_STRIP;
            match_count = 0;
          end
        end
        M_STRIP: begin
          if (match_count < 512) begin
            strip_read = 1'b1;
            strip_select = 1'(match_row % 2);
            strip_address = 9'(match_count);
            read_valid[0] = 1'b1;
            read_address[0] = match_count;
          end else if (match_count == 515) begin
            strip_release[match_row % 2] = 1'b1;
            match_row++;
            match_state = match_row == 8 ? M_DONE : M_WAIT;
          end
          match_count++;
        end
        M_DONE: begin
          match_done = 1'b1;
          match_busy = 1'b0;
          match_state = M_IDLE;
        end
        default: begin
          match_state = M_IDLE;
        end
      endcase
    end
  endtask

  // FIT MODEL

  int fit_countdown;
  int fit_tile;
  int fit_queue [$];

  task automatic fit_step();
    fit_done = 1'b0;
    if (!rst_n || fit_abort) begin
      fit_busy = 1'b0;
      fit_countdown = 0;
    end else if (match_done) begin
      fit_busy = 1'b1;
      fit_countdown = 30;
      fit_tile = match_tile;
    end else if (fit_busy) begin
      fit_countdown--;
      if (fit_countdown == 0) begin
        fit_busy = 1'b0;
        fit_done = 1'b1;
        fit_cycles = 16'(700 + fit_tile);
        fit_queue.push_back(fit_tile);
      end
    end
  endtask

  // WARP MODEL

  typedef enum {
    W_IDLE,
    W_READ,
    W_SEND
  } warp_state_t;

  warp_state_t warp_state;
  int          warp_tile;
  int          warp_count;
  int          warp_sequence;
  int          warp_hold;
  int          warp_words_checked;
  int          warp_read_address [3];
  bit          warp_read_valid [3];

  function automatic logic [31:0] record_word(input int tile, input int sequence_value, input int word);
    if (word < 6) begin
      return mix(32'(tile * 8 + word + 77));
    end else if (word == 6) begin
      return 32'(tile + 20);
    end else begin
      return {16'(sequence_value), 14'd0, 2'(tile % 4)};
    end
  endfunction

  task automatic warp_step();
    warp_bank_read = 1'b0;
    warp_reads_done = 1'b0;

    if (warp_read_valid[2]) begin
      for (int k = 0; k < 8; k++) begin
        expect_equal("bank word to the warp", bank_data[32 * k +: 32], bank_word(warp_tile, k, (warp_read_address[2] * 13 + 5 * k) % 512));
      end
      warp_words_checked++;
    end
    for (int d = 2; d > 0; d--) begin
      warp_read_valid[d] = warp_read_valid[d - 1];
      warp_read_address[d] = warp_read_address[d - 1];
    end
    warp_read_valid[0] = 1'b0;

    if (rec_tvalid && rec_tready) begin
      if (rec_tlast) begin
        rec_tvalid = 1'b0;
        warp_busy = 1'b0;
        warp_state = W_IDLE;
      end else begin
        warp_count++;
        rec_tdata = record_word(warp_tile, warp_sequence, warp_count);
        rec_tlast = warp_count == 7;
      end
    end
    rec_tready = (warp_hold == 0) && ($urandom_range(3) != 0);
    if (warp_hold > 0) begin
      warp_hold--;
    end

    if (!rst_n) begin
      warp_state = W_IDLE;
      warp_busy = 1'b0;
      rec_tvalid = 1'b0;
    end else begin
      case (warp_state)
        W_IDLE: begin
          if (warp_start) begin
            warp_tile = fit_queue.pop_front();
            warp_sequence = sequence_number;
            expect_equal("sequence at warp_start", sequence_number, 16'(warp_tile - tile_offset));
            expect_equal("conf_threshold latched", conf_threshold, 16'h0123);
            expect_equal("cutoff_multiple latched", cutoff_multiple, 8'h45);
            warp_busy = 1'b1;
            warp_count = 0;
            warp_state = W_READ;
          end
        end
        W_READ: begin
          if (warp_count < 40) begin
            warp_bank_read = 1'b1;
            for (int k = 0; k < 8; k++) begin
              warp_bank_address[9 * k +: 9] = 9'((warp_count * 13 + 5 * k) % 512);
            end
            warp_read_valid[0] = 1'b1;
            warp_read_address[0] = warp_count;
          end
          if (warp_count == 40) begin
            warp_reads_done = 1'b1;
            warp_state = W_SEND;
            warp_count = 0;
            rec_tvalid = 1'b1;
            rec_tdata = record_word(warp_tile, warp_sequence, 0);
            rec_tlast = 1'b0;
            // Hold the first record's downstream long enough that the
            // next pair's fit ends before it is sent.
            if (warp_tile == 6) begin
              warp_hold = 12000;
            end
          end else begin
            warp_count++;
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  // EVENT MONITOR

  int record_cycles;
  int drop_cycles;
  int events_seen;
  int drops_seen;
  int records_seen;

  // Events count from the end of the first reset; until then the event
  // flops may still show their start values.
  bit first_reset_done;

  task automatic monitor_step();
    if (!first_reset_done) begin
      return;
    end
    if (record_event || drop_event) begin
      if (record_event) begin
        record_cycles++;
      end
      if (drop_event) begin
        drop_cycles++;
      end
      if (record_cycles == 1 || drop_cycles == 1) begin
        if (expected_events.size() == 0) begin
          errors++;
          $display("ERROR at %0t: unexpected event", $time);
        end else begin
          event_t want;
          want = expected_events.pop_front();
          events_seen++;
          expect_equal("event kind", record_event ? 1 : 2, want.kind);
          expect_equal("event flags", event_flags, want.flags);
          if (record_event && want.in_reset) begin
            records_seen++;
            expect_equal("LAST_A0 in reset", last_a0, 0);
          end else if (record_event) begin
            records_seen++;
            expect_equal("LAST_A0", last_a0, record_word(want.tile, want.sequence_value, 0));
            expect_equal("LAST_A1", last_a1, record_word(want.tile, want.sequence_value, 1));
            expect_equal("LAST_A2", last_a2, record_word(want.tile, want.sequence_value, 2));
            expect_equal("LAST_B0", last_b0, record_word(want.tile, want.sequence_value, 3));
            expect_equal("LAST_B1", last_b1, record_word(want.tile, want.sequence_value, 4));
            expect_equal("LAST_B2", last_b2, record_word(want.tile, want.sequence_value, 5));
            expect_equal("LAST_INLIERS", last_inliers, 7'(want.tile + 20));
            expect_equal("LAST_FIT_CYCLES", last_fit_cycles, 16'(700 + want.tile));
          end else begin
            drops_seen++;
          end
        end
      end
    end else begin
      if (record_cycles != 0) begin
        expect_equal("record event length", record_cycles, 2);
      end
      if (drop_cycles != 0) begin
        expect_equal("drop event length", drop_cycles, 2);
      end
      record_cycles = 0;
      drop_cycles = 0;
    end
  endtask

  // The models of the matching unit, the fit and the warp, the sources and
  // the monitor all act on the falling edge, in this order.
  always @(negedge clk) begin
    source_step();
    match_step();
    fit_step();
    warp_step();
    monitor_step();
  end

  // RUN

  // Reset the core from the next rising edge, hold it for four cycles, and
  // restart both sources at beat 0 of the given tile.
  task automatic core_reset(input int next_tile);
    sync_rst_n = 1'b0;
    sources_stopped = 1'b1;
    ref_tvalid = 1'b0;
    tst_tvalid = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #1;
      expect_equal("ref_tready in mid-traffic reset", ref_tready, 0);
      expect_equal("tst_tready in mid-traffic reset", tst_tready, 0);
      expect_equal("LAST_A0 in reset", last_a0, 0);
      expect_equal("LAST_FIT_CYCLES in reset", last_fit_cycles, 0);
      expect_equal("status in mid-traffic reset", status_busy, 0);
      expect_equal("strips empty in reset", strip_full, 0);
    end
    ref_tile = next_tile;
    ref_beat = 0;
    tst_tile = next_tile;
    tst_beat = 0;
    ref_ready_seen = 1'b0;
    tst_ready_seen = 1'b0;
    tile_offset = next_tile;
    pairs_started = 0;
    fit_queue.delete();
    sources_stopped = 1'b0;
    sync_rst_n = 1'b1;
  endtask

  initial begin
    sync_rst_n = 1'b0;
    ref_tile = 0;
    ref_beat = 0;
    tst_tile = 0;
    tst_beat = 0;
    ref_tvalid = 1'b0;
    tst_tvalid = 1'b0;
    ref_ready_seen = 1'b0;
    tst_ready_seen = 1'b0;
    sources_stopped = 1'b0;
    match_state = M_IDLE;
    match_busy = 1'b0;
    match_bank_address = '0;
    strip_select = 1'b0;
    strip_address = '0;
    fit_busy = 1'b0;
    fit_cycles = '0;
    warp_state = W_IDLE;
    warp_busy = 1'b0;
    warp_bank_address = '0;
    warp_hold = 0;
    rec_tvalid = 1'b0;
    rec_tdata = '0;
    rec_tlast = 1'b0;
    for (int d = 0; d < 3; d++) begin
      read_valid[d] = 1'b0;
      warp_read_valid[d] = 1'b0;
    end
    first_reset_done = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    expect_equal("ref_tready in reset", ref_tready, 0);
    expect_equal("tst_tready in reset", tst_tready, 0);
    expect_equal("status in reset", status_busy, 0);
    expect_equal("no events at the end of reset", record_event || drop_event, 0);
    sync_rst_n = 1'b1;
    first_reset_done = 1'b1;

    // Core reset from the edge that takes the last word of tile 8's record
    wait (warp_state == W_SEND && warp_tile == 8 && rec_tvalid && rec_tready && rec_tlast);
    core_reset(9);

    // Core reset in the middle of tile 9's matching
    wait (matches_started == 5 && match_row == 3);
    core_reset(10);

    wait (expected_events.size() == 0);
    repeat (50) @(posedge clk);
    #1;
    expect_equal("matches started", matches_started, 6);
    expect_equal("events left", expected_events.size(), 0);
    expect_equal("matches aborted", matches_aborted, 1);
    expect_equal("warp reads checked", warp_words_checked, 4 * 40);
    expect_equal("busy on the next load", status_busy, 1);
    $display("stores_tb: %0d checks, %0d errors, %0d records, %0d drops, %0d reference beats", checks, errors, records_seen, drops_seen, ref_taken);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("stores_tb: %0d events left, ref tile %0d beat %0d, test tile %0d beat %0d", expected_events.size(), ref_tile, ref_beat, tst_tile, tst_beat);
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
