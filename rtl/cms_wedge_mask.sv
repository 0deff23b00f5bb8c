// Sign-0 AV1 wedge mask of one slot at every pixel lane.
// The decode stage finds direction, offsets and sign flip of the wedge for the block size and
// maps each lane's position onto a row of one of the three 64-entry master templates. The lookup
// stage reads the eight entries of that row that lie between 0 and 64 and returns the mask and
// its square, both flipped to 64 - m where the direction or the sign flip asks for it.
module cms_wedge_mask
  import cms_pkg::*;
(
  input  logic decode_clk,
  input  logic lookup_clk,
  input  logic [BSIZE_W-1:0] bsize,
  input  logic [3:0] wedge,
  input  logic [COORD_W-1:0] x,
  input  logic [COORD_W-1:0] y,
  output logic [LANES*MASK_W-1:0] mask,
  output logic [LANES*(2*MASK_W-1)-1:0] mask_square
);

  localparam int SQUARE_W = 2 * MASK_W - 1;
  localparam int INDEX_W = 7;

  // Directions
  localparam logic [2:0] HORIZONTAL = 3'd0;
  localparam logic [2:0] VERTICAL = 3'd1;
  localparam logic [2:0] OBLIQUE27 = 3'd2;
  localparam logic [2:0] OBLIQUE63 = 3'd3;
  localparam logic [2:0] OBLIQUE117 = 3'd4;
  localparam logic [2:0] OBLIQUE153 = 3'd5;

  // Master rows
  localparam logic [1:0] EVEN_ROW = 2'd0;
  localparam logic [1:0] ODD_ROW = 2'd1;
  localparam logic [1:0] VERTICAL_ROW = 2'd2;

  // Only eight entries of each master row lie strictly between 0 and 64
  localparam logic [INDEX_W-1:0] WINDOW_LOW = 7'd44;
  localparam logic [INDEX_W-1:0] WINDOW_HIGH = 7'd51;

  typedef struct packed {
    logic [SQUARE_W-1:0] inverse_square;
    logic [SQUARE_W-1:0] square;
    logic [MASK_W-1:0] inverse;
    logic [MASK_W-1:0] level;
  } master_entry_t;

  function automatic master_entry_t master_entry(input int level);
    master_entry.inverse_square = SQUARE_W'((64 - level) * (64 - level));
    master_entry.square = SQUARE_W'(level * level);
    master_entry.inverse = MASK_W'(64 - level);
    master_entry.level = MASK_W'(level);
  endfunction

  // Sign flip of each wedge, bit i for wedge i. The table follows the AV1 rule: a wedge flips
  // when the rounded mean of the first row and first column of its master view is below 32.
  function automatic logic [15:0] sign_flips(input logic [BSIZE_W-1:0] size);
    case (size)
      BS_8X8: sign_flips = 16'hBBFF;
      BS_8X16: sign_flips = 16'hBBEF;
      BS_16X8: sign_flips = 16'hBBEF;
      BS_16X16: sign_flips = 16'hBBFF;
      BS_16X32: sign_flips = 16'hBBEF;
      BS_32X16: sign_flips = 16'hBBEF;
      BS_32X32: sign_flips = 16'hBBFF;
      BS_8X32: sign_flips = 16'hBAEF;
      BS_32X8: sign_flips = 16'hABEF;
      default: sign_flips = 16'h0000;
    endcase
  endfunction

  // Block shape
  logic [2:0] width_log2;
  logic [2:0] height_log2;
  logic tall;
  logic wide;

  assign width_log2 = block_width_log2(bsize);
  assign height_log2 = block_height_log2(bsize);
  assign tall = (height_log2 > width_log2);
  assign wide = (width_log2 > height_log2);

  // Wedge codebook, offsets in units of two eighths
  logic [2:0] direction;
  logic [1:0] x_offset;
  logic [1:0] y_offset;

  always_comb begin
    direction = OBLIQUE27;
    x_offset = 2'd2;
    y_offset = 2'd2;
    case (wedge)
      4'd0: direction = OBLIQUE27;
      4'd1: direction = OBLIQUE63;
      4'd2: direction = OBLIQUE117;
      4'd3: direction = OBLIQUE153;
      4'd4: begin
        if (wide) begin
          direction = VERTICAL;
          x_offset = 2'd1;
        end else begin
          direction = HORIZONTAL;
          y_offset = 2'd1;
        end
      end
      4'd5: begin
        if (wide) begin
          direction = VERTICAL;
        end else if (tall) begin
          direction = HORIZONTAL;
        end else begin
          direction = HORIZONTAL;
          y_offset = 2'd3;
        end
      end
      4'd6: begin
        if (wide) begin
          direction = VERTICAL;
          x_offset = 2'd3;
        end else if (tall) begin
          direction = HORIZONTAL;
          y_offset = 2'd3;
        end else begin
          direction = VERTICAL;
          x_offset = 2'd1;
        end
      end
      4'd7: begin
        if (wide) begin
          direction = HORIZONTAL;
        end else if (tall) begin
          direction = VERTICAL;
        end else begin
          direction = VERTICAL;
          x_offset = 2'd3;
        end
      end
      4'd8: begin
        direction = OBLIQUE27;
        y_offset = 2'd1;
      end
      4'd9: begin
        direction = OBLIQUE27;
        y_offset = 2'd3;
      end
      4'd10: begin
        direction = OBLIQUE153;
        y_offset = 2'd1;
      end
      4'd11: begin
        direction = OBLIQUE153;
        y_offset = 2'd3;
      end
      4'd12: begin
        direction = OBLIQUE63;
        x_offset = 2'd1;
      end
      4'd13: begin
        direction = OBLIQUE63;
        x_offset = 2'd3;
      end
      4'd14: begin
        direction = OBLIQUE117;
        x_offset = 2'd1;
      end
      default: begin
        direction = OBLIQUE117;
        x_offset = 2'd3;
      end
    endcase
  end

  // Position in the master template
  logic [4:0] column_shift;
  logic [4:0] row_shift;
  logic [5:0] row;
  logic [5:0] column [LANES];
  logic [15:0] flips;
  logic flip;

  assign column_shift = 5'(x_offset) << (width_log2 - 3'd2);
  assign row_shift = 5'(y_offset) << (height_log2 - 3'd2);
  assign row = 6'd32 - 6'(row_shift) + 6'(y);
  assign flips = sign_flips(bsize);
  assign flip = flips[wedge];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column[lane] = 6'd32 - 6'(column_shift) + 6'(x) + 6'(lane);
    end
  end

  // Oblique directions read the oblique-63 template at (major, minor), which holds the even or
  // odd master row shifted by ceil(major / 2); straight ones read the vertical row at minor.
  logic [5:0] major [LANES];
  logic [5:0] minor [LANES];
  logic straight;
  logic inverted;
  logic [INDEX_W-1:0] next_index [LANES];
  logic [1:0] next_row_select [LANES];

  assign straight = (direction == HORIZONTAL) || (direction == VERTICAL);
  assign inverted = (direction == OBLIQUE117) || (direction == OBLIQUE153);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (direction)
        OBLIQUE63: begin
          major[lane] = row;
          minor[lane] = column[lane];
        end
        OBLIQUE117: begin
          major[lane] = row;
          minor[lane] = ~column[lane];
        end
        OBLIQUE27: begin
          major[lane] = column[lane];
          minor[lane] = row;
        end
        OBLIQUE153: begin
          major[lane] = column[lane];
          minor[lane] = ~row;
        end
        HORIZONTAL: begin
          major[lane] = 6'd0;
          minor[lane] = row;
        end
        default: begin
          major[lane] = 6'd0;
          minor[lane] = column[lane];
        end
      endcase
    end
  end

  // The index puts the ramp of every master row at entries 44 to 51. The odd row starts its ramp
  // one entry after the even row and is read one entry further on, so both drop the carry of
  // ceil(major / 2). The vertical row starts where the odd row does.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (straight) begin
        next_index[lane] = INDEX_W'(minor[lane]) + 7'd15;
        next_row_select[lane] = VERTICAL_ROW;
      end else begin
        next_index[lane] = INDEX_W'(minor[lane]) + INDEX_W'(major[lane][5:1]) + INDEX_W'(major[lane][0]);
        next_row_select[lane] = major[lane][0] ? ODD_ROW : EVEN_ROW;
      end
    end
  end

  // Decode stage
  logic [INDEX_W-1:0] index [LANES];
  logic [1:0] row_select [LANES];
  logic invert;

  always_ff @(posedge decode_clk) begin
    index <= next_index;
    row_select <= next_row_select;
    invert <= inverted ^ flip;
  end

  // Ramps of Wedge_Master_Oblique_Even, _Odd and _Vertical, from the AV1 Bitstream and Decoding
  // Process Specification, section 7.11.3.11 (wedge mask process)
  master_entry_t entry [LANES];
  logic [2:0] position [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = index[lane][2:0] - WINDOW_LOW[2:0];
      if (index[lane] < WINDOW_LOW) begin
        entry[lane] = master_entry(0);
      end else if (index[lane] > WINDOW_HIGH) begin
        entry[lane] = master_entry(64);
      end else begin
        case ({row_select[lane], position[lane]})
          {EVEN_ROW, 3'd0}: entry[lane] = master_entry(1);
          {EVEN_ROW, 3'd1}: entry[lane] = master_entry(4);
          {EVEN_ROW, 3'd2}: entry[lane] = master_entry(11);
          {EVEN_ROW, 3'd3}: entry[lane] = master_entry(27);
          {EVEN_ROW, 3'd4}: entry[lane] = master_entry(46);
          {EVEN_ROW, 3'd5}: entry[lane] = master_entry(58);
          {EVEN_ROW, 3'd6}: entry[lane] = master_entry(62);
          {EVEN_ROW, 3'd7}: entry[lane] = master_entry(63);
          {ODD_ROW, 3'd0}: entry[lane] = master_entry(1);
          {ODD_ROW, 3'd1}: entry[lane] = master_entry(2);
          {ODD_ROW, 3'd2}: entry[lane] = master_entry(6);
          {ODD_ROW, 3'd3}: entry[lane] = master_entry(18);
          {ODD_ROW, 3'd4}: entry[lane] = master_entry(37);
          {ODD_ROW, 3'd5}: entry[lane] = master_entry(53);
          {ODD_ROW, 3'd6}: entry[lane] = master_entry(60);
          {ODD_ROW, 3'd7}: entry[lane] = master_entry(63);
          {VERTICAL_ROW, 3'd0}: entry[lane] = master_entry(2);
          {VERTICAL_ROW, 3'd1}: entry[lane] = master_entry(7);
          {VERTICAL_ROW, 3'd2}: entry[lane] = master_entry(21);
          {VERTICAL_ROW, 3'd3}: entry[lane] = master_entry(43);
          {VERTICAL_ROW, 3'd4}: entry[lane] = master_entry(57);
          {VERTICAL_ROW, 3'd5}: entry[lane] = master_entry(62);
          default: entry[lane] = master_entry(64);
        endcase
      end
    end
  end

  // Lookup stage
  always_ff @(posedge lookup_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (invert) begin
        mask[lane*MASK_W +: MASK_W] <= entry[lane].inverse;
        mask_square[lane*SQUARE_W +: SQUARE_W] <= entry[lane].inverse_square;
      end else begin
        mask[lane*MASK_W +: MASK_W] <= entry[lane].level;
        mask_square[lane*SQUARE_W +: SQUARE_W] <= entry[lane].square;
      end
    end
  end

endmodule
