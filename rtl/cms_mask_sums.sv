// Weighted products of one mask at every pixel lane and their sums over the lanes
module cms_mask_sums
  import cms_pkg::*;
(
  input  logic product_clk,
  input  logic lane_sum_clk,
  input  logic [LANES*MASK_W-1:0] mask,
  input  logic [LANES*(2*MASK_W-1)-1:0] mask_square,
  input  logic [LANES*R1D_W-1:0] r1d,
  input  logic [LANES*SQ_W-1:0] d2,
  output logic signed [R1D_W+MASK_W-1+$clog2(LANES)-1:0] sum_mrd,
  output logic [SQ_W+MASK_W-1+$clog2(LANES)-1:0] sum_md2,
  output logic [SQ_W+2*MASK_W-2+$clog2(LANES)-1:0] sum_m2d2
);

  // A mask is at most 64, so a product grows by 6 bits and a product with the square by 12
  localparam int SQUARE_W = 2 * MASK_W - 1;
  localparam int MRD_W = R1D_W + MASK_W - 1;
  localparam int MD2_W = SQ_W + MASK_W - 1;
  localparam int M2D2_W = SQ_W + SQUARE_W - 1;
  localparam int GROWTH = $clog2(LANES);

  // Products
  logic signed [MRD_W-1:0] next_mrd [LANES];
  logic [MD2_W-1:0] next_md2 [LANES];
  logic [M2D2_W-1:0] next_m2d2 [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_mrd[lane] = $signed({1'b0, mask[lane*MASK_W +: MASK_W]}) * $signed(r1d[lane*R1D_W +: R1D_W]);
      next_md2[lane] = mask[lane*MASK_W +: MASK_W] * d2[lane*SQ_W +: SQ_W];
      next_m2d2[lane] = mask_square[lane*SQUARE_W +: SQUARE_W] * d2[lane*SQ_W +: SQ_W];
    end
  end

  logic signed [MRD_W-1:0] product_mrd [LANES];
  logic [MD2_W-1:0] product_md2 [LANES];
  logic [M2D2_W-1:0] product_m2d2 [LANES];

  always_ff @(posedge product_clk) begin
    product_mrd <= next_mrd;
    product_md2 <= next_md2;
    product_m2d2 <= next_m2d2;
  end

  // Lane sums
  logic signed [MRD_W+GROWTH-1:0] next_sum_mrd;
  logic [MD2_W+GROWTH-1:0] next_sum_md2;
  logic [M2D2_W+GROWTH-1:0] next_sum_m2d2;

  always_comb begin
    next_sum_mrd = '0;
    next_sum_md2 = '0;
    next_sum_m2d2 = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_sum_mrd = next_sum_mrd + (MRD_W + GROWTH)'(product_mrd[lane]);
      next_sum_md2 = next_sum_md2 + (MD2_W + GROWTH)'(product_md2[lane]);
      next_sum_m2d2 = next_sum_m2d2 + (M2D2_W + GROWTH)'(product_m2d2[lane]);
    end
  end

  always_ff @(posedge lane_sum_clk) begin
    sum_mrd <= next_sum_mrd;
    sum_md2 <= next_sum_md2;
    sum_m2d2 <= next_sum_m2d2;
  end

endmodule
