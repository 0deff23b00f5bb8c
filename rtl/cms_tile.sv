// Scoring tile: sums of two AV1 wedge masks over a replayed block, two pixels a cycle.
// Each beat is registered at the pins, the masks of wedges 2 * tile_id and 2 * tile_id + 1 are
// generated for both lanes in two stages, and the products and lane sums take two more. Six
// accumulators load on the first beat of a block and add on every later beat, and the final sums
// are registered at the outputs exactly TILE_LATENCY cycles after the last beat is at the pins.
module cms_tile
  import cms_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] tile_id,
  input  logic scan_en,
  // Scan chains are stitched in layout, so the RTL leaves scan_in open
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic rp_valid,
  input  logic rp_first,
  input  logic rp_last,
  input  logic [BSIZE_W-1:0] rp_bsize,
  input  logic [COORD_W-1:0] rp_x,
  input  logic [COORD_W-1:0] rp_y,
  input  logic [LANES*R1D_W-1:0] rp_r1d,
  input  logic [LANES*SQ_W-1:0] rp_d2,
  output logic acc_valid,
  output logic [2*ACC_W-1:0] acc_mrd,
  output logic [2*ACC_W-1:0] acc_md2,
  output logic [2*ACC_W-1:0] acc_m2d2
);

  localparam int SLOTS = 2;
  localparam int SQUARE_W = 2 * MASK_W - 1;
  localparam int GROWTH = $clog2(LANES);
  localparam int SUM_MRD_W = R1D_W + MASK_W - 1 + GROWTH;
  localparam int SUM_MD2_W = SQ_W + MASK_W - 1 + GROWTH;
  localparam int SUM_M2D2_W = SQ_W + SQUARE_W - 1 + GROWTH;

  assign scan_out = '0;

  // Input registers
  logic rst_n_reg;
  logic [2:0] tile_id_reg;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [BSIZE_W-1:0] in_bsize;
  logic [COORD_W-1:0] in_x;
  logic [COORD_W-1:0] in_y;
  logic [LANES*R1D_W-1:0] in_r1d;
  logic [LANES*SQ_W-1:0] in_d2;

  always_ff @(posedge clk) begin
    rst_n_reg <= rst_n;
    tile_id_reg <= tile_id;
    in_valid <= rp_valid;
    in_first <= rp_first;
    in_last <= rp_last;
    in_bsize <= rp_bsize;
    in_x <= rp_x;
    in_y <= rp_y;
    in_r1d <= rp_r1d;
    in_d2 <= rp_d2;
  end

  logic rst;

  assign rst = !rst_n_reg;

  // Valid pipeline, never gated
  logic decode_valid;
  logic decode_first;
  logic decode_last;
  logic lookup_valid;
  logic lookup_first;
  logic lookup_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic lane_sum_valid;
  logic lane_sum_first;
  logic lane_sum_last;
  logic done;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      lookup_valid <= 1'b0;
      product_valid <= 1'b0;
      lane_sum_valid <= 1'b0;
      done <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      decode_valid <= in_valid;
      lookup_valid <= decode_valid;
      product_valid <= lookup_valid;
      lane_sum_valid <= product_valid;
      done <= lane_sum_valid && lane_sum_last;
      acc_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    decode_first <= in_first;
    decode_last <= in_last;
    lookup_first <= decode_first;
    lookup_last <= decode_last;
    product_first <= lookup_first;
    product_last <= lookup_last;
    lane_sum_first <= product_first;
    lane_sum_last <= product_last;
  end

  // Clock gates of the data stages, held open in reset so that the reset reaches them
  logic decode_clk;
  logic lookup_clk;
  logic product_clk;
  logic lane_sum_clk;
  logic accumulate_clk;
  logic output_clk;

  cms_clock_gate u_decode_gate (
    .clk(clk),
    .enable(in_valid || rst),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  cms_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(decode_valid || rst),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  cms_clock_gate u_product_gate (
    .clk(clk),
    .enable(lookup_valid || rst),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  cms_clock_gate u_lane_sum_gate (
    .clk(clk),
    .enable(product_valid || rst),
    .test_enable(scan_en),
    .gated_clk(lane_sum_clk)
  );

  cms_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(lane_sum_valid || rst),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  cms_clock_gate u_output_gate (
    .clk(clk),
    .enable(done || rst),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // Residual terms wait for the masks
  logic [LANES*R1D_W-1:0] decode_r1d;
  logic [LANES*SQ_W-1:0] decode_d2;
  logic [LANES*R1D_W-1:0] lookup_r1d;
  logic [LANES*SQ_W-1:0] lookup_d2;

  always_ff @(posedge decode_clk) begin
    decode_r1d <= in_r1d;
    decode_d2 <= in_d2;
  end

  always_ff @(posedge lookup_clk) begin
    lookup_r1d <= decode_r1d;
    lookup_d2 <= decode_d2;
  end

  // Masks, products and lane sums of each slot. The accumulate clock gate alone holds the sums
  // between beats, so the accumulators' own enable is tied high to keep it off the loop.
  logic signed [SUM_MRD_W-1:0] sum_mrd [SLOTS];
  logic [SUM_MD2_W-1:0] sum_md2 [SLOTS];
  logic [SUM_M2D2_W-1:0] sum_m2d2 [SLOTS];
  logic signed [ACC_W-1:0] total_mrd [SLOTS];
  logic signed [ACC_W-1:0] total_md2 [SLOTS];
  logic signed [ACC_W-1:0] total_m2d2 [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [LANES*MASK_W-1:0] mask;
    logic [LANES*SQUARE_W-1:0] mask_square;

    cms_wedge_mask u_wedge_mask (
      .decode_clk(decode_clk),
      .lookup_clk(lookup_clk),
      .bsize(in_bsize),
      .wedge({tile_id_reg, 1'(slot)}),
      .x(in_x),
      .y(in_y),
      .mask(mask),
      .mask_square(mask_square)
    );

    cms_mask_sums u_mask_sums (
      .product_clk(product_clk),
      .lane_sum_clk(lane_sum_clk),
      .mask(mask),
      .mask_square(mask_square),
      .r1d(lookup_r1d),
      .d2(lookup_d2),
      .sum_mrd(sum_mrd[slot]),
      .sum_md2(sum_md2[slot]),
      .sum_m2d2(sum_m2d2[slot])
    );

    cms_accumulator #(
      .IN_W(SUM_MRD_W)
    ) u_mrd (
      .clk(accumulate_clk),
      .enable(1'b1),
      .load(lane_sum_first),
      .addend(sum_mrd[slot]),
      .sum(total_mrd[slot])
    );

    cms_accumulator #(
      .IN_W(SUM_MD2_W + 1)
    ) u_md2 (
      .clk(accumulate_clk),
      .enable(1'b1),
      .load(lane_sum_first),
      .addend({1'b0, sum_md2[slot]}),
      .sum(total_md2[slot])
    );

    cms_accumulator #(
      .IN_W(SUM_M2D2_W + 1)
    ) u_m2d2 (
      .clk(accumulate_clk),
      .enable(1'b1),
      .load(lane_sum_first),
      .addend({1'b0, sum_m2d2[slot]}),
      .sum(total_m2d2[slot])
    );
  end

  // Output registers
  always_ff @(posedge output_clk) begin
    if (rst) begin
      acc_mrd <= '0;
      acc_md2 <= '0;
      acc_m2d2 <= '0;
    end else begin
      acc_mrd <= {total_mrd[1], total_mrd[0]};
      acc_md2 <= {total_md2[1], total_md2[0]};
      acc_m2d2 <= {total_m2d2[1], total_m2d2[0]};
    end
  end

endmodule
