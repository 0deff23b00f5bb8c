// Unmasked sums of the root feed (r1^2, r1*d and d^2 over both lanes)
module cms_unmasked import cms_pkg::*; (
  input logic clk,
  input logic rst,
  input logic rf_valid,
  input logic rf_first,
  input logic rf_last,
  input logic [41:0] rf_r1d,
  input logic [39:0] rf_d2,
  input logic [39:0] rf_r1sq,
  output logic um_valid,
  output logic [131:0] um_sums
);

  // Stage flags
  logic feed_valid;
  logic feed_first;
  logic feed_last;
  logic lane_valid;
  logic lane_first;
  logic lane_last;
  logic acc_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b0;
      lane_valid <= 1'b0;
      acc_last <= 1'b0;
      um_valid <= 1'b0;
    end else begin
      feed_valid <= rf_valid;
      lane_valid <= feed_valid;
      acc_last <= lane_valid & lane_last;
      um_valid <= acc_last;
    end
  end

  always_ff @(posedge clk) begin
    feed_first <= rf_first;
    feed_last <= rf_last;
    lane_first <= feed_first;
    lane_last <= feed_last;
  end

  // Root feed registers
  logic [41:0] feed_r1d;
  logic [39:0] feed_d2;
  logic [39:0] feed_r1sq;

  always_ff @(posedge clk) begin
    feed_r1d <= rf_r1d;
    feed_d2 <= rf_d2;
    feed_r1sq <= rf_r1sq;
  end

  // Lane sums
  logic signed [R1D_W:0] sum_r1d;
  logic [SQ_W:0] sum_d2;
  logic [SQ_W:0] sum_r1sq;
  logic signed [R1D_W:0] lane_r1d;
  logic [SQ_W:0] lane_d2;
  logic [SQ_W:0] lane_r1sq;

  always_comb begin
    sum_r1d = '0;
    sum_d2 = '0;
    sum_r1sq = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_r1d = sum_r1d + (R1D_W+1)'($signed(feed_r1d[lane*R1D_W +: R1D_W]));
      sum_d2 = sum_d2 + (SQ_W+1)'(feed_d2[lane*SQ_W +: SQ_W]);
      sum_r1sq = sum_r1sq + (SQ_W+1)'(feed_r1sq[lane*SQ_W +: SQ_W]);
    end
  end

  always_ff @(posedge clk) begin
    lane_r1d <= sum_r1d;
    lane_d2 <= sum_d2;
    lane_r1sq <= sum_r1sq;
  end

  // Accumulators
  logic signed [ACC_W-1:0] acc_r1sq;
  logic signed [ACC_W-1:0] acc_r1d;
  logic signed [ACC_W-1:0] acc_d2;

  cms_accumulator #(.IN_W(SQ_W + 2)) u_acc_r1sq (
    .clk(clk),
    .enable(lane_valid),
    .load(lane_first),
    .addend({1'b0, lane_r1sq}),
    .sum(acc_r1sq)
  );

  cms_accumulator #(.IN_W(R1D_W + 1)) u_acc_r1d (
    .clk(clk),
    .enable(lane_valid),
    .load(lane_first),
    .addend(lane_r1d),
    .sum(acc_r1d)
  );

  cms_accumulator #(.IN_W(SQ_W + 2)) u_acc_d2 (
    .clk(clk),
    .enable(lane_valid),
    .load(lane_first),
    .addend({1'b0, lane_d2}),
    .sum(acc_d2)
  );

  // Final sums
  always_ff @(posedge clk) begin
    if (acc_last) begin
      um_sums <= {acc_d2, acc_r1d, acc_r1sq};
    end
  end

endmodule
