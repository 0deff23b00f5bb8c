// Spine junction with the tile bus register of two stubs and the 2:1 gather register of their sums
module cms_junction (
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

  output logic out_rst_n,
  output logic out_valid,
  output logic out_first,
  output logic out_last,
  output logic [3:0] out_bsize,
  output logic [4:0] out_x,
  output logic [4:0] out_y,
  output logic [41:0] out_r1d,
  output logic [39:0] out_d2,

  input  logic [131:0] stub0_sums,
  input  logic [131:0] stub1_sums,
  input  logic stub_select,
  output logic [131:0] sums
);

  // Tile bus
  always_ff @(posedge clk) begin
    out_rst_n <= in_rst_n;
    out_valid <= in_valid;
    out_first <= in_first;
    out_last <= in_last;
    out_bsize <= in_bsize;
    out_x <= in_x;
    out_y <= in_y;
    out_r1d <= in_r1d;
    out_d2 <= in_d2;
  end

  // Gather
  always_ff @(posedge clk) begin
    sums <= stub_select ? stub1_sums : stub0_sums;
  end

endmodule
