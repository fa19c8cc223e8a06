// Test stream loader and the two strip buffers behind the strip read port.
module test_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sync_rst_n,

    input  logic [63:0] tst_tdata,
    input  logic        tst_tvalid,
    input  logic        tst_tlast,
    output logic        tst_tready,

    input  logic        pair_abort,         // pulse: stop writing, drop the tile
    input  logic        pair_drop,          // pulse: the dropped pair is closed
    output logic        test_tile_bad,      // the current tile is badly framed
    output logic        test_tile_held,     // a bad or aborted tile ended, waiting for the drop
    output logic        test_tile_parity,   // index of the current tile, mod 2

    input  logic        strip_read,
    input  logic        strip_select,
    input  logic [8:0]  strip_address,
    output logic [31:0] strip_data,
    output logic [1:0]  strip_full,
    input  logic [1:0]  strip_release
);

  // STREAM INPUT

  logic        accept;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;

  assign accept = tst_tvalid & tst_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_last <= tst_tlast;
      beat_data <= tst_tdata;
    end
  end

  // TILE STATE

  logic [10:0] beat_count;
  logic        past_end;    // beat 2,047 came without tlast
  logic        discard;
  logic        aborted;

  logic        final_beat;
  logic        framing_error;
  logic        tile_bad_next;
  logic        aborted_next;
  logic        tile_ends;
  logic        enter_hold;
  logic        new_tile;
  logic        hold_next;
  logic        discard_next;
  logic        load_write;
  logic        advance;

  assign final_beat = &beat_count;
  assign framing_error = beat_valid & ~past_end & (beat_last ^ final_beat);
  assign tile_bad_next = test_tile_bad | framing_error;
  assign aborted_next = aborted | pair_abort;
  assign tile_ends = beat_valid & beat_last;
  assign enter_hold = tile_ends & (tile_bad_next | aborted_next);
  assign new_tile = (tile_ends & ~enter_hold) | (test_tile_held & pair_drop);
  assign hold_next = ~new_tile & (test_tile_held | enter_hold);
  assign discard_next = ~new_tile & ~hold_next & (discard | aborted_next | tile_bad_next);
  assign load_write = beat_valid & ~discard;
  assign advance = beat_valid & ~beat_last & ~final_beat;

  // A good tile ends into the next one. A bad or aborted tile waits after
  // its tlast until the sequencer drops the pair, so that the sequencer
  // reads its framing before the next tile starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      past_end <= 1'b0;
      discard <= 1'b0;
      aborted <= 1'b0;
      test_tile_bad <= 1'b0;
      test_tile_held <= 1'b0;
      test_tile_parity <= 1'b0;
    end else if (new_tile) begin
      beat_count <= '0;
      past_end <= 1'b0;
      discard <= 1'b0;
      aborted <= 1'b0;
      test_tile_bad <= 1'b0;
      test_tile_held <= 1'b0;
      test_tile_parity <= ~test_tile_parity;
    end else begin
      if (advance) begin
        beat_count <= beat_count + 11'd1;
      end
      if (beat_valid & ~beat_last & final_beat) begin
        past_end <= 1'b1;
      end
      discard <= discard_next;
      aborted <= aborted_next;
      test_tile_bad <= tile_bad_next;
      test_tile_held <= hold_next;
    end
  end

  // STRIP STATE

  logic       high_pending;
  logic       high_buffer;
  logic [7:0] high_row_word;
  logic       high_fills;
  logic [1:0] filled_next;

  // The high word is written one cycle after the low word. strip_full
  // rises in the cycle in which the macro writes a strip's last word, so a
  // read that it allows reaches the macro after that write. The last strip
  // of a badly framed tile may show full for a cycle or two, until the
  // sequencer's abort clears it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      high_fills <= 1'b0;
    end else begin
      high_pending <= load_write;
      high_fills <= load_write & (&beat_count[7:0]) & ~pair_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      high_buffer <= beat_count[8];
      high_row_word <= beat_count[7:0];
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      filled_next[s] = ~pair_abort & ((strip_full[s] & ~strip_release[s]) | (high_fills & (high_buffer == 1'(s))));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_full <= '0;
    end else begin
      strip_full <= filled_next;
    end
  end

  // READY

  logic        next_buffer;
  logic        ready_next;

  // The next beat goes to the strip after this one when the beat just taken
  // ends a strip.
  assign next_buffer = new_tile ? 1'b0 : beat_count[8] ^ (advance & (&beat_count[7:0]));
  assign ready_next = ~hold_next & (discard_next | ~filled_next[next_buffer]);

  // A beat is written as two words on two cycles, so the port is ready at
  // most every other cycle.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      tst_tready <= 1'b0;
    end else begin
      tst_tready <= ~tst_tready & ready_next;
    end
  end

  // STRIP BUFFERS

  logic [1:0]  strip_enable;
  logic [1:0]  strip_write;
  logic [8:0]  strip_macro_address [2];
  logic [31:0] strip_write_data [2];
  logic [31:0] strip_read_data [2];
  logic [1:0]  low_hit;
  logic [1:0]  high_hit;
  logic [1:0]  read_hit;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      low_hit[s] = load_write & (beat_count[8] == 1'(s));
      high_hit[s] = high_pending & (high_buffer == 1'(s));
      read_hit[s] = strip_read & (strip_select == 1'(s));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_enable <= '0;
      strip_write <= '0;
    end else begin
      strip_enable <= low_hit | high_hit | read_hit;
      strip_write <= low_hit | high_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (low_hit[s]) begin
        strip_macro_address[s] <= {beat_count[7:0], 1'b0};
        strip_write_data[s] <= beat_data[31:0];
      end else if (high_hit[s]) begin
        strip_macro_address[s] <= {high_row_word, 1'b1};
        strip_write_data[s] <= beat_data[63:32];
      end else begin
        strip_macro_address[s] <= strip_address;
      end
    end
  end

  sram_512x32 u_strip0 (
      .clk       (clk),
      .enable    (strip_enable[0]),
      .write     (strip_write[0]),
      .address   (strip_macro_address[0]),
      .write_data(strip_write_data[0]),
      .read_data (strip_read_data[0])
  );

  sram_512x32 u_strip1 (
      .clk       (clk),
      .enable    (strip_enable[1]),
      .write     (strip_write[1]),
      .address   (strip_macro_address[1]),
      .write_data(strip_write_data[1]),
      .read_data (strip_read_data[1])
  );

  // READ CAPTURE

  logic [31:0] strip_capture [2];
  logic [1:0]  read_pipe;
  logic [1:0]  select_pipe;
  logic        capture_select;

  always_ff @(posedge clk) begin
    strip_capture[0] <= strip_read_data[0];
    strip_capture[1] <= strip_read_data[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      select_pipe <= '0;
      capture_select <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[0], strip_read};
      select_pipe <= {select_pipe[0], strip_select};
      if (read_pipe[1]) begin
        capture_select <= select_pipe[1];
      end
    end
  end

  // The two capture registers sit at their macros on opposite edges, so
  // the selection is made after them.
  assign strip_data = capture_select ? strip_capture[1] : strip_capture[0];

endmodule
