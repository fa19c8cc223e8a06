// Reference stream loader and the eight reference banks behind one read port.
module reference_store (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sync_rst_n,

    input  logic [63:0]  ref_tdata,
    input  logic         ref_tvalid,
    input  logic         ref_tlast,
    output logic         ref_tready,

    input  logic         load_start,          // pulse: take one tile
    input  logic         warp_select,         // read port owner, 1 = warp
    output logic         ref_tile_end,        // pulse: tile taken through its tlast
    output logic         ref_framing_error,   // pulse: tile found badly framed

    input  logic         match_bank_read,
    input  logic [71:0]  match_bank_address,
    input  logic         warp_bank_read,
    input  logic [71:0]  warp_bank_address,
    output logic [255:0] bank_data
);

  // STREAM INPUT

  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;

  // The port accepts every cycle from load_start to the tile's tlast.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      ref_tready <= 1'b0;
    end else begin
      ref_tready <= load_start | (ref_tready & ~(ref_tvalid & ref_tlast));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ref_tvalid & ref_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (ref_tvalid & ref_tready) begin
      beat_last <= ref_tlast;
      beat_data <= ref_tdata;
    end
  end

  // FRAMING

  logic [10:0] beat_count;
  logic        discard;
  logic        final_beat;

  assign final_beat = &beat_count;

  // After beat 2,047 without tlast the count stops and the rest of the tile
  // is dropped up to its tlast.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      discard <= 1'b0;
      ref_tile_end <= 1'b0;
      ref_framing_error <= 1'b0;
    end else begin
      ref_tile_end <= beat_valid & beat_last;
      ref_framing_error <= beat_valid & ~discard & (beat_last ^ final_beat);
      if (beat_valid) begin
        if (beat_last) begin
          beat_count <= '0;
          discard <= 1'b0;
        end else if (final_beat) begin
          discard <= 1'b1;
        end else begin
          beat_count <= beat_count + 11'd1;
        end
      end
    end
  end

  // BANK PORTS

  // Beat b writes row bank (b div 16) mod 4 at address 16 (b div 64) + b mod 16.
  logic [8:0]  load_address;
  logic [7:0]  load_hit;
  logic        read_request;
  logic [71:0] read_address;

  assign load_address = {beat_count[10:6], beat_count[3:0]};
  assign read_request = warp_select ? warp_bank_read : match_bank_read;
  assign read_address = warp_select ? warp_bank_address : match_bank_address;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      load_hit[k] = beat_valid & ~discard & (beat_count[5:4] == 2'(k / 2));
    end
  end

  // Macro input flops, placed against each macro.
  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [8:0]  bank_address [8];
  logic [31:0] bank_write_data [8];
  logic [31:0] bank_read_data [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= load_hit | {8{read_request}};
      bank_write <= load_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_address[k] <= load_hit[k] ? load_address : read_address[9*k +: 9];
      bank_write_data[k] <= beat_data[32*(k%2) +: 32];
    end
  end

  sram_512x32 u_bank0 (
      .clk       (clk),
      .enable    (bank_enable[0]),
      .write     (bank_write[0]),
      .address   (bank_address[0]),
      .write_data(bank_write_data[0]),
      .read_data (bank_read_data[0])
  );

  sram_512x32 u_bank1 (
      .clk       (clk),
      .enable    (bank_enable[1]),
      .write     (bank_write[1]),
      .address   (bank_address[1]),
      .write_data(bank_write_data[1]),
      .read_data (bank_read_data[1])
  );

  sram_512x32 u_bank2 (
      .clk       (clk),
      .enable    (bank_enable[2]),
      .write     (bank_write[2]),
      .address   (bank_address[2]),
      .write_data(bank_write_data[2]),
      .read_data (bank_read_data[2])
  );

  sram_512x32 u_bank3 (
      .clk       (clk),
      .enable    (bank_enable[3]),
      .write     (bank_write[3]),
      .address   (bank_address[3]),
      .write_data(bank_write_data[3]),
      .read_data (bank_read_data[3])
  );

  sram_512x32 u_bank4 (
      .clk       (clk),
      .enable    (bank_enable[4]),
      .write     (bank_write[4]),
      .address   (bank_address[4]),
      .write_data(bank_write_data[4]),
      .read_data (bank_read_data[4])
  );

  sram_512x32 u_bank5 (
      .clk       (clk),
      .enable    (bank_enable[5]),
      .write     (bank_write[5]),
      .address   (bank_address[5]),
      .write_data(bank_write_data[5]),
      .read_data (bank_read_data[5])
  );

  sram_512x32 u_bank6 (
      .clk       (clk),
      .enable    (bank_enable[6]),
      .write     (bank_write[6]),
      .address   (bank_address[6]),
      .write_data(bank_write_data[6]),
      .read_data (bank_read_data[6])
  );

  sram_512x32 u_bank7 (
      .clk       (clk),
      .enable    (bank_enable[7]),
      .write     (bank_write[7]),
      .address   (bank_address[7]),
      .write_data(bank_write_data[7]),
      .read_data (bank_read_data[7])
  );

  // READ CAPTURE

  // A_DOUT goes straight into these flops because the read access leaves
  // no time for logic. The macro holds A_DOUT until its next read, so
  // bank_data holds too.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      bank_data[32*k +: 32] <= bank_read_data[k];
    end
  end

endmodule
