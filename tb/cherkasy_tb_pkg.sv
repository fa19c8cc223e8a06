package cherkasy_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h004;
  localparam logic [11:0] ADDR_CONF_THRESHOLD  = 12'h008;
  localparam logic [11:0] ADDR_CUTOFF_MULTIPLE = 12'h00C;
  localparam logic [11:0] ADDR_STATUS          = 12'h010;
  localparam logic [11:0] ADDR_FLAGS           = 12'h014;
  localparam logic [11:0] ADDR_TILE_COUNT      = 12'h018;
  localparam logic [11:0] ADDR_DROP_COUNT      = 12'h01C;
  localparam logic [11:0] ADDR_LAST_A0         = 12'h020;
  localparam logic [11:0] ADDR_LAST_INLIERS    = 12'h038;
  localparam logic [11:0] ADDR_LAST_FIT_CYCLES = 12'h03C;

  localparam logic [31:0] ID_VALUE              = 32'h43524701;
  localparam logic [31:0] CONF_THRESHOLD_RESET  = 32'h00000100;
  localparam logic [31:0] CUTOFF_MULTIPLE_RESET = 32'h00000040;

  localparam logic [3:0] FLAG_REF_FRAMING    = 4'b0001;
  localparam logic [3:0] FLAG_TST_FRAMING    = 4'b0010;
  localparam logic [3:0] FLAG_FIT_DEGENERATE = 4'b0100;
  localparam logic [3:0] FLAG_FIT_ABORTED    = 4'b1000;

  // TILES AND VECTORS
  localparam int BEATS  = 2048;
  localparam int PIXELS = 16384;
  localparam int WORDS  = 8;
  localparam int CASES  = 11;

  // case numbers, in the order that the vector generator writes them
  localparam int CASE_AFFINE_ROTATION    = 0;
  localparam int CASE_AFFINE_SCALE_SHEAR = 1;
  localparam int CASE_IDENTICAL          = 2;
  localparam int CASE_FEATURELESS        = 3;
  localparam int CASE_BLANK_BLOCKS       = 4;
  localparam int CASE_CONTRAST_DEFAULT   = 5;
  localparam int CASE_CONTRAST_STRICT    = 6;
  localparam int CASE_SUBPIXEL_SHIFT     = 7;
  localparam int CASE_WINDOW_EDGE        = 8;
  localparam int CASE_FAR_RIGHT          = 9;
  localparam int CASE_FAR_LEFT           = 10;

  // framing of one tile on its stream
  localparam int FRAME_GOOD  = 0;
  localparam int FRAME_EARLY = 1;          // tlast on beat `param`
  localparam int FRAME_LATE  = 2;          // no tlast on beat 2047, tlast `param` beats later

  // synchronizer stages and minimum reset lengths of the specification
  localparam int RESET_STAGES      = 2;
  localparam int CORE_RESET_CYCLES = 4;    // clk cycles
  localparam int AXI_RESET_CYCLES  = 4;    // axi_clk cycles

  // xorshift32, for stalls that do not depend on the simulator's own generator
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
