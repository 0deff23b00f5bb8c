// Top mask slot. Each lane of the root feed gets the difference-weighted mask in a
// compound pass, or the smooth inter-intra mask of the block's mode in an inter-intra pass.
// The weighted terms m*r1*d, m*d^2 and m^2*d^2 of both lanes are summed into three
// add-and-load accumulators, and the final sums are held at the output until the next block
// ends. The last beat on the root feed in cycle L gives slot_valid and the sums in cycle L + 6.
module cms_slot import cms_pkg::*; (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic rf_valid,
  input logic rf_first,
  input logic rf_last,
  input logic [3:0] rf_bsize,
  input logic [4:0] rf_x,
  input logic [4:0] rf_y,
  input logic rf_kind,
  input logic [1:0] rf_ii_mode,
  input logic [41:0] rf_r1d,
  input logic [39:0] rf_d2,
  input logic [19:0] rf_absd,
  output logic slot_valid,
  output logic [131:0] slot_sums
);

  // Both slot masks stay below 64 (54 for the difference weight, 60 for the smooth
  // weights), so six bits hold them and every product below is sized for m < 64.
  localparam int SLOT_MASK_W = 6;
  localparam int MASK_SQ_W = 2 * SLOT_MASK_W;
  localparam int MRD_W = R1D_W + SLOT_MASK_W;
  localparam int MD2_W = SQ_W + SLOT_MASK_W;
  localparam int M2D2_W = SQ_W + MASK_SQ_W;

  // Stage flags, never gated
  logic feed_valid;
  logic feed_first;
  logic feed_last;
  logic mask_valid;
  logic mask_first;
  logic mask_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic lane_valid;
  logic lane_first;
  logic lane_last;
  logic acc_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
      mask_valid <= 1'b0;
      product_valid <= 1'b0;
      lane_valid <= 1'b0;
      acc_last <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      feed_valid <= rf_valid;
      mask_valid <= feed_valid;
      product_valid <= mask_valid;
      lane_valid <= product_valid;
      acc_last <= lane_valid & lane_last;
      slot_valid <= acc_last;
    end
  end

  always_ff @(posedge clk) begin
    feed_first <= rf_first;
    feed_last <= rf_last;
    mask_first <= feed_first;
    mask_last <= feed_last;
    product_first <= mask_first;
    product_last <= mask_last;
    lane_first <= product_first;
    lane_last <= product_last;
  end

  // Clock gates
  logic pipeline_enable;
  logic pipeline_clk;
  logic output_enable;
  logic output_clk;

  assign pipeline_enable = rf_valid | feed_valid | mask_valid | product_valid | lane_valid | rst;
  assign output_enable = acc_last | rst;

  cms_clock_gate u_pipeline_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  cms_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // Root feed registers
  logic [3:0] feed_bsize;
  logic [4:0] feed_x;
  logic [4:0] feed_y;
  logic feed_kind;
  logic [1:0] feed_ii_mode;
  logic [41:0] feed_r1d;
  logic [39:0] feed_d2;
  logic [19:0] feed_absd;

  always_ff @(posedge pipeline_clk) begin
    feed_bsize <= rf_bsize;
    feed_x <= rf_x;
    feed_y <= rf_y;
    feed_kind <= rf_kind;
    feed_ii_mode <= rf_ii_mode;
    feed_r1d <= rf_r1d;
    feed_d2 <= rf_d2;
    feed_absd <= rf_absd;
  end

  // Mask of each lane
  logic [LANES*SLOT_MASK_W-1:0] lane_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
    logic [SLOT_MASK_W-1:0] difference_mask;
    logic [SLOT_MASK_W-1:0] smooth_mask;

    cms_diffwtd_mask u_diffwtd (
      .absd(feed_absd[lane*ABSD_W +: ABSD_W]),
      .mask(difference_mask)
    );

    cms_smooth_mask u_smooth (
      .bsize(feed_bsize),
      .ii_mode(feed_ii_mode),
      .row(feed_y),
      .column(feed_x + 5'(lane)),
      .mask(smooth_mask)
    );

    assign lane_mask[lane*SLOT_MASK_W +: SLOT_MASK_W] = feed_kind ? smooth_mask : difference_mask;
  end

  // Mask stage
  logic [LANES*SLOT_MASK_W-1:0] mask_m;
  logic [LANES*(MASK_SQ_W-1)-1:0] mask_m_squared;
  logic [41:0] mask_r1d;
  logic [39:0] mask_d2;

  always_ff @(posedge pipeline_clk) begin
    mask_m <= lane_mask;
    mask_r1d <= feed_r1d;
    mask_d2 <= feed_d2;
  end

  // Bit 1 of a square is always zero, so it is not stored
  for (genvar lane = 0; lane < LANES; lane++) begin : g_square
    logic [SLOT_MASK_W-1:0] m;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [MASK_SQ_W-1:0] square;
    /* verilator lint_on UNUSEDSIGNAL */

    assign m = lane_mask[lane*SLOT_MASK_W +: SLOT_MASK_W];
    assign square = MASK_SQ_W'(m * m);

    always_ff @(posedge pipeline_clk) begin
      mask_m_squared[lane*(MASK_SQ_W-1) +: MASK_SQ_W-1] <= {square[MASK_SQ_W-1:2], square[0]};
    end
  end

  // Products
  logic [LANES*MRD_W-1:0] product_mrd;
  logic [LANES*MD2_W-1:0] product_md2;
  logic [LANES*M2D2_W-1:0] product_m2d2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    logic signed [R1D_W-1:0] r1d;
    logic signed [SLOT_MASK_W:0] m_signed;
    logic [SQ_W-1:0] d2;
    logic [SLOT_MASK_W-1:0] m;
    logic [MASK_SQ_W-1:0] m_squared;
    logic [MASK_SQ_W-2:0] stored_square;

    assign r1d = mask_r1d[lane*R1D_W +: R1D_W];
    assign d2 = mask_d2[lane*SQ_W +: SQ_W];
    assign m = mask_m[lane*SLOT_MASK_W +: SLOT_MASK_W];
    assign m_signed = {1'b0, m};
    assign stored_square = mask_m_squared[lane*(MASK_SQ_W-1) +: MASK_SQ_W-1];
    assign m_squared = {stored_square[MASK_SQ_W-2:1], 1'b0, stored_square[0]};

    always_ff @(posedge pipeline_clk) begin
      product_mrd[lane*MRD_W +: MRD_W] <= MRD_W'(m_signed * r1d);
      product_md2[lane*MD2_W +: MD2_W] <= MD2_W'(m * d2);
      product_m2d2[lane*M2D2_W +: M2D2_W] <= M2D2_W'(m_squared * d2);
    end
  end

  // Lane sums
  logic signed [MRD_W:0] lane_mrd;
  logic [MD2_W:0] lane_md2;
  logic [M2D2_W:0] lane_m2d2;
  logic signed [MRD_W:0] sum_mrd;
  logic [MD2_W:0] sum_md2;
  logic [M2D2_W:0] sum_m2d2;

  always_comb begin
    sum_mrd = '0;
    sum_md2 = '0;
    sum_m2d2 = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_mrd = sum_mrd + (MRD_W+1)'($signed(product_mrd[lane*MRD_W +: MRD_W]));
      sum_md2 = sum_md2 + (MD2_W+1)'(product_md2[lane*MD2_W +: MD2_W]);
      sum_m2d2 = sum_m2d2 + (M2D2_W+1)'(product_m2d2[lane*M2D2_W +: M2D2_W]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    lane_mrd <= sum_mrd;
    lane_md2 <= sum_md2;
    lane_m2d2 <= sum_m2d2;
  end

  // Accumulators
  logic signed [ACC_W-1:0] acc_mrd;
  logic signed [ACC_W-1:0] acc_md2;
  logic signed [ACC_W-1:0] acc_m2d2;

  cms_accumulator #(.IN_W(MRD_W + 1)) u_acc_mrd (
    .clk(pipeline_clk),
    .enable(lane_valid),
    .load(lane_first),
    .addend(lane_mrd),
    .sum(acc_mrd)
  );

  cms_accumulator #(.IN_W(MD2_W + 2)) u_acc_md2 (
    .clk(pipeline_clk),
    .enable(lane_valid),
    .load(lane_first),
    .addend({1'b0, lane_md2}),
    .sum(acc_md2)
  );

  cms_accumulator #(.IN_W(M2D2_W + 2)) u_acc_m2d2 (
    .clk(pipeline_clk),
    .enable(lane_valid),
    .load(lane_first),
    .addend({1'b0, lane_m2d2}),
    .sum(acc_m2d2)
  );

  // Final sums
  always_ff @(posedge output_clk) begin
    if (acc_last) begin
      slot_sums <= {acc_m2d2, acc_md2, acc_mrd};
    end
  end

endmodule
