// Spine stub with the tile bus register of a pair of tiles and the 4:1 gather register of their masks
module cms_stub (
  input  logic clk,

  input  logic in_rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [3:0] in_bsize,
  input  logic [4:0] in_x,
  input  logic [4:0] in_y,
  input  logic [41:0] in_r1d,
  input  logic [39:0] in_d2,

  output logic tile_rst_n,
  output logic tile_valid,
  output logic tile_first,
  output logic tile_last,
  output logic [3:0] tile_bsize,
  output logic [4:0] tile_x,
  output logic [4:0] tile_y,
  output logic [41:0] tile_r1d,
  output logic [39:0] tile_d2,

  input  logic [87:0] tile0_mrd,
  input  logic [87:0] tile0_md2,
  input  logic [87:0] tile0_m2d2,
  input  logic [87:0] tile1_mrd,
  input  logic [87:0] tile1_md2,
  input  logic [87:0] tile1_m2d2,
  input  logic [1:0] mask_select,
  output logic [131:0] sums
);

  logic [131:0] selected;

  // Tile bus
  always_ff @(posedge clk) begin
    tile_rst_n <= in_rst_n;
    tile_valid <= in_valid;
    tile_first <= in_first;
    tile_last <= in_last;
    tile_bsize <= in_bsize;
    tile_x <= in_x;
    tile_y <= in_y;
    tile_r1d <= in_r1d;
    tile_d2 <= in_d2;
  end

  // Mask k of the pair is slot k[0] of tile k[1]
  always_comb begin
    case (mask_select)
      2'd0: selected = {tile0_m2d2[43:0], tile0_md2[43:0], tile0_mrd[43:0]};
      2'd1: selected = {tile0_m2d2[87:44], tile0_md2[87:44], tile0_mrd[87:44]};
      2'd2: selected = {tile1_m2d2[43:0], tile1_md2[43:0], tile1_mrd[43:0]};
      default: selected = {tile1_m2d2[87:44], tile1_md2[87:44], tile1_mrd[87:44]};
    endcase
  end

  always_ff @(posedge clk) begin
    sums <= selected;
  end

endmodule
