// Shared constants and types of the compound mask search unit
// Every unit takes only the constants it needs
// verilator lint_off UNUSEDPARAM
package cms_pkg;

  // Pixel lanes of the replay bus and the tiles (1 or 2)
  localparam int LANES = 2;

  // Arithmetic widths
  localparam int SAMPLE_W = 10;
  localparam int RESID_W = 11;
  localparam int R1D_W = 21;
  localparam int SQ_W = 20;
  localparam int ABSD_W = 10;
  localparam int MASK_W = 7;
  localparam int ACC_W = 44;
  localparam int SSE_W = 34;
  localparam int SUMS_W = 3 * ACC_W;

  // Block geometry
  localparam int BSIZE_W = 4;
  localparam int COORD_W = 5;
  localparam int WORD_ADDR_W = 8;
  localparam int WORD_COUNT_W = 9;
  localparam int TAG_W = 8;
  localparam int WEDGES = 16;

  // Block size codes (width x height)
  localparam logic [3:0] BS_8X8 = 4'd0;
  localparam logic [3:0] BS_8X16 = 4'd1;
  localparam logic [3:0] BS_16X8 = 4'd2;
  localparam logic [3:0] BS_16X16 = 4'd3;
  localparam logic [3:0] BS_16X32 = 4'd4;
  localparam logic [3:0] BS_32X16 = 4'd5;
  localparam logic [3:0] BS_32X32 = 4'd6;
  localparam logic [3:0] BS_8X32 = 4'd7;
  localparam logic [3:0] BS_32X8 = 4'd8;

  // Pipeline schedule in core cycles
  localparam int TILE_LATENCY = 7;
  localparam int TREE_DEPTH = 2;
  localparam int GATHER_OUT = 2;
  localparam int GATHER_LATENCY = 5;
  localparam int SELECT_START_DELAY = TREE_DEPTH + TILE_LATENCY - GATHER_OUT;
  localparam int RELEASE_DELAY = WEDGES + GATHER_OUT - TREE_DEPTH - TILE_LATENCY;

  // Scan chains
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CORE_CHAINS = 6;
  localparam int SCAN_CHAINS = 8 * TILE_CHAINS + TOP_CORE_CHAINS + 1;

  // Register map
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_WEDGE_EN = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_ERRORS = 4'd4;
  localparam logic [15:0] WEDGE_EN_DEFAULT = 16'hFFFF;
  localparam logic [31:0] ID_VALUE = {16'h434D, 8'h01, 4'h0, 4'(LANES)};

  // Error bits, as in ERRORS
  localparam int ERR_FRAMING = 0;
  localparam int ERR_SIZE = 1;
  localparam int ERR_II_SIZE = 2;
  localparam int ERR_BITS = 3;

  // Pass context, handed on with each bank
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [BSIZE_W-1:0] bsize;
    logic kind;
    logic [1:0] ii_mode;
    logic dist_order;
    logic [WEDGES-1:0] wedge_en;
    logic err;
    logic no_scores;
    logic [WORD_COUNT_W-1:0] words;
  } pass_ctx_t;

  // Words (four pixels each) in a block of the given size code
  function automatic logic [WORD_COUNT_W-1:0] block_words(input logic [BSIZE_W-1:0] bsize);
    case (bsize)
      BS_8X8: block_words = 9'd16;
      BS_8X16: block_words = 9'd32;
      BS_16X8: block_words = 9'd32;
      BS_16X16: block_words = 9'd64;
      BS_16X32: block_words = 9'd128;
      BS_32X16: block_words = 9'd128;
      BS_32X32: block_words = 9'd256;
      BS_8X32: block_words = 9'd64;
      BS_32X8: block_words = 9'd64;
      default: block_words = 9'd0;
    endcase
  endfunction

  // Width and height of the given size code, as log2
  function automatic logic [2:0] block_width_log2(input logic [BSIZE_W-1:0] bsize);
    case (bsize)
      BS_8X8, BS_8X16, BS_8X32: block_width_log2 = 3'd3;
      BS_16X8, BS_16X16, BS_16X32: block_width_log2 = 3'd4;
      default: block_width_log2 = 3'd5;
    endcase
  endfunction

  function automatic logic [2:0] block_height_log2(input logic [BSIZE_W-1:0] bsize);
    case (bsize)
      BS_8X8, BS_16X8, BS_32X8: block_height_log2 = 3'd3;
      BS_8X16, BS_16X16, BS_32X16: block_height_log2 = 3'd4;
      default: block_height_log2 = 3'd5;
    endcase
  endfunction

  function automatic logic legal_bsize(input logic [BSIZE_W-1:0] bsize);
    legal_bsize = (bsize <= BS_32X8);
  endfunction

endpackage
// verilator lint_on UNUSEDPARAM
