// Source position walk in raster order and the eight-bank read of each pixel's 4 x 4 neighbourhood.
module warp_coordinates (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               advance,
    input  logic signed [31:0] a0,
    input  logic signed [31:0] a1,
    input  logic signed [31:0] a2,
    input  logic signed [31:0] b0,
    input  logic signed [31:0] b1,
    input  logic signed [31:0] b2,
    output logic               issue,          // (comb)
    output logic               bank_read,
    output logic [71:0]        bank_address,
    output logic [3:0][2:0]    column_select,
    output logic [3:0][1:0]    row_select,
    output logic [5:0]         phase_x,
    output logic [5:0]         phase_y,
    output logic               last
);

  localparam int WIDTH = 42;
  localparam logic signed [WIDTH-1:0] ONE = WIDTH'(1) <<< 25;

  // SIGN EXTENSION

  logic signed [WIDTH-1:0] a0_wide;
  logic signed [WIDTH-1:0] a1_wide;
  logic signed [WIDTH-1:0] a2_wide;
  logic signed [WIDTH-1:0] b0_wide;
  logic signed [WIDTH-1:0] b1_wide;
  logic signed [WIDTH-1:0] b2_wide;

  assign a0_wide = {{(WIDTH - 32){a0[31]}}, a0};
  assign a1_wide = {{(WIDTH - 32){a1[31]}}, a1};
  assign a2_wide = {{(WIDTH - 32){a2[31]}}, a2};
  assign b0_wide = {{(WIDTH - 32){b0[31]}}, b0};
  assign b1_wide = {{(WIDTH - 32){b1[31]}}, b1};
  assign b2_wide = {{(WIDTH - 32){b2[31]}}, b2};

  // START SEQUENCE

  // Pixel (0, 0) is at 512 a0 - 127 a1 - 127 a2. The row adder builds it
  // in steps 1 to 5, so no multiplier or second adder is needed.
  logic [2:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd0;
    end else if (start) begin
      step <= 3'd1;
    end else if (step == 3'd5) begin
      step <= 3'd0;
    end else if (step != 3'd0) begin
      step <= step + 3'd1;
    end
  end

  // POSITION WALK

  logic                    walking;
  logic [6:0]              x;
  logic [6:0]              y;
  logic                    row_end;
  logic signed [WIDTH-1:0] row_x;
  logic signed [WIDTH-1:0] row_y;
  logic signed [WIDTH-1:0] pixel_x;
  logic signed [WIDTH-1:0] pixel_y;
  logic signed [WIDTH-1:0] operand_x;
  logic signed [WIDTH-1:0] operand_y;
  logic signed [WIDTH-1:0] row_sum_x;
  logic signed [WIDTH-1:0] row_sum_y;
  logic                    subtract;

  assign row_end = advance && walking && (x == 7'd127);

  // A subtraction adds the inverted operand with a carry in, which keeps
  // the negation out of the operand path.
  always_comb begin
    subtract = 1'b0;
    case (step)
      3'd2: begin
        operand_x = a1_wide <<< 7;
        operand_y = b1_wide <<< 7;
        subtract = 1'b1;
      end
      3'd3: begin
        operand_x = a1_wide;
        operand_y = b1_wide;
      end
      3'd4: begin
        operand_x = a2_wide <<< 7;
        operand_y = b2_wide <<< 7;
        subtract = 1'b1;
      end
      3'd5: begin
        operand_x = a2_wide;
        operand_y = b2_wide;
      end
      default: begin
        operand_x = a2_wide <<< 1;
        operand_y = ONE + (b2_wide <<< 1);
      end
    endcase
  end

  assign row_sum_x = row_x + (operand_x ^ {WIDTH{subtract}}) + WIDTH'(subtract);
  assign row_sum_y = row_y + (operand_y ^ {WIDTH{subtract}}) + WIDTH'(subtract);

  always_ff @(posedge clk) begin
    if (step == 3'd1) begin
      row_x <= a0_wide <<< 9;
      row_y <= b0_wide <<< 9;
    end else if (step != 3'd0 || row_end) begin
      row_x <= row_sum_x;
      row_y <= row_sum_y;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 3'd5 || row_end) begin
      pixel_x <= row_sum_x;
      pixel_y <= row_sum_y;
    end else if (advance && walking) begin
      pixel_x <= pixel_x + ONE + (a1_wide <<< 1);
      pixel_y <= pixel_y + (b1_wide <<< 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      x <= 7'd0;
      y <= 7'd0;
    end else if (step == 3'd5) begin
      walking <= 1'b1;
      x <= 7'd0;
      y <= 7'd0;
    end else if (advance && walking) begin
      x <= x + 7'd1;
      if (x == 7'd127) begin
        y <= y + 7'd1;
        if (y == 7'd127) begin
          walking <= 1'b0;
        end
      end
    end
  end

  // SAMPLE POINT

  // Round half up to 1/64 pixel, then saturate the integer part to -2..129.
  // Every tap of a point outside that range clamps to the same edge pixel
  // as it would from the saturated value.
  function automatic logic signed [8:0] saturate(input logic signed [17:0] value);
    if (value < -18'sd2) begin
      return -9'sd2;
    end else if (value > 18'sd129) begin
      return 9'sd129;
    end else begin
      return value[8:0];
    end
  endfunction

  logic [23:0]       rounded_x;
  logic [23:0]       rounded_y;
  logic              sample_valid;
  logic              sample_last;
  logic signed [8:0] sample_x;
  logic signed [8:0] sample_y;
  logic [5:0]        sample_phase_x;
  logic [5:0]        sample_phase_y;

  assign rounded_x = {pixel_x[WIDTH-1], pixel_x[WIDTH-1:19]} + 24'(pixel_x[18]);
  assign rounded_y = {pixel_y[WIDTH-1], pixel_y[WIDTH-1:19]} + 24'(pixel_y[18]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (advance) begin
      sample_valid <= walking;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_x <= saturate(rounded_x[23:6]);
      sample_y <= saturate(rounded_y[23:6]);
      sample_phase_x <= rounded_x[5:0];
      sample_phase_y <= rounded_y[5:0];
      sample_last <= (x == 7'd127) && (y == 7'd127);
    end
  end

  // WINDOW

  function automatic logic [6:0] clamp(input logic signed [9:0] value, input logic [6:0] high);
    if (value < 10'sd0) begin
      return 7'd0;
    end else if (value > signed'({3'd0, high})) begin
      return high;
    end else begin
      return value[6:0];
    end
  endfunction

  logic [3:0][6:0] column;
  logic [3:0][6:0] row;
  logic [6:0]      column_base;
  logic [6:0]      row_base;
  logic [3:0]      word_address_even;
  logic [3:0]      word_address_odd;
  logic [3:0][4:0] row_address;

  // The read covers rows row_base..row_base + 3 and words
  // column_base / 4 and the next one, which hold every clamped tap.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column[k] = clamp(10'(sample_x) + 10'(k - 1), 7'd127);
      row[k] = clamp(10'(sample_y) + 10'(k - 1), 7'd127);
    end
    column_base = clamp(10'(sample_x) - 10'sd1, 7'd120);
    row_base = clamp(10'(sample_y) - 10'sd1, 7'd124);
    word_address_even = column_base[6:3] + 4'(column_base[2]);
    word_address_odd = column_base[6:3];
    for (int g = 0; g < 4; g++) begin
      row_address[g] = row_base[6:2] + 5'(2'(g) < row_base[1:0]);
    end
  end

  // ISSUE

  assign issue = advance && sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      bank_address <= 72'd0;
    end else begin
      bank_read <= issue;
      if (issue) begin
        for (int g = 0; g < 4; g++) begin
          bank_address[18*g +: 9] <= {row_address[g], word_address_even};
          bank_address[18*g + 9 +: 9] <= {row_address[g], word_address_odd};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int k = 0; k < 4; k++) begin
        column_select[k] <= column[k][2:0];
        row_select[k] <= row[k][1:0];
      end
      phase_x <= sample_phase_x;
      phase_y <= sample_phase_y;
      last <= sample_last;
    end
  end

endmodule
