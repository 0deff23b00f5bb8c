// Reset check of the top in four states: no control output unknown once both resets have acted
`timescale 1ns / 1ps

module cms_top_xcheck_tb;

  localparam real CLK_NS = 1.0;
  localparam real REG_CLK_NS = 4.0;
  localparam real RESET_NS = 80.3;
  localparam real RUN_NS = 1000.0;

  // Each synchronizer asserts its reset on the second or third edge after the input falls,
  // so the ports are judged from the fifth register clock edge on.
  localparam real JUDGE_FROM_NS = 5 * REG_CLK_NS;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_NS / 2) clk = !clk;
  always #(REG_CLK_NS / 2) reg_clk = !reg_clk;

  // Outputs
  logic [22:0] scan_out;
  logic ld_ready;
  logic res_valid;
  logic [7:0] res_tag;
  logic [3:0] res_bsize;
  logic res_kind;
  logic res_err;
  logic res_wedge_valid;
  logic [3:0] res_wedge_index;
  logic res_wedge_sign;
  logic [33:0] res_wedge_sse;
  logic res_mask_sign;
  logic [33:0] res_mask_sse;
  logic [135:0] res_dist_sse;
  logic [33:0] res_avg_sse;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // Every input but the clocks and resets is held at 0. The resets and the whole cfg_ port
  // are asynchronous to clk.
  cms_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in(23'd0),
    .scan_out(scan_out),
    .ld_valid(1'b0),
    .ld_ready(ld_ready),
    .ld_data(120'd0),
    .ld_sop(1'b0),
    .ld_eop(1'b0),
    .ld_bsize(4'd0),
    .ld_kind(1'b0),
    .ld_ii_mode(2'd0),
    .ld_dist_order(1'b0),
    .ld_tag(8'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_tag(res_tag),
    .res_bsize(res_bsize),
    .res_kind(res_kind),
    .res_err(res_err),
    .res_wedge_valid(res_wedge_valid),
    .res_wedge_index(res_wedge_index),
    .res_wedge_sign(res_wedge_sign),
    .res_wedge_sse(res_wedge_sse),
    .res_mask_sign(res_mask_sign),
    .res_mask_sse(res_mask_sse),
    .res_dist_sse(res_dist_sse),
    .res_avg_sse(res_avg_sse),
    .cfg_req(1'b0),
    .cfg_ack(cfg_ack),
    .cfg_write(1'b0),
    .cfg_addr(4'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata)
  );

  // Control outputs, sampled on every edge of either clock
  int control_unknown [string];
  realtime control_first [string];
  realtime ready_rise = -1.0;

  task automatic judge(string name, logic unknown);
    if (unknown) begin
      if (!control_unknown.exists(name)) begin
        control_unknown[name] = 0;
        control_first[name] = $realtime;
      end
      control_unknown[name]++;
    end
  endtask

  always @(negedge clk or negedge reg_clk) begin
    if ($realtime >= JUDGE_FROM_NS) begin
      judge("ld_ready", $isunknown(ld_ready));
      judge("res_valid", $isunknown(res_valid));
      judge("cfg_ack", $isunknown(cfg_ack));
    end
    if (rst_n && ready_rise < 0.0 && ld_ready === 1'b1) begin
      ready_rise = $realtime;
    end
  end

  // Other outputs, reported only
  function automatic int unknown_bits(logic [135:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  task automatic report_others(string moment);
    int unknown;
    int total;
    string list;
    unknown = 0;
    total = 0;
    list = "";
    `define XCHECK_OTHER(signal, width) \
      if (unknown_bits(136'(signal), width) != 0) list = {list, " ", `"signal`"}; \
      unknown += unknown_bits(136'(signal), width); \
      total += width;
    `XCHECK_OTHER(scan_out, 23)
    `XCHECK_OTHER(res_tag, 8)
    `XCHECK_OTHER(res_bsize, 4)
    `XCHECK_OTHER(res_kind, 1)
    `XCHECK_OTHER(res_err, 1)
    `XCHECK_OTHER(res_wedge_valid, 1)
    `XCHECK_OTHER(res_wedge_index, 4)
    `XCHECK_OTHER(res_wedge_sign, 1)
    `XCHECK_OTHER(res_wedge_sse, 34)
    `XCHECK_OTHER(res_mask_sign, 1)
    `XCHECK_OTHER(res_mask_sse, 34)
    `XCHECK_OTHER(res_dist_sse, 136)
    `XCHECK_OTHER(res_avg_sse, 34)
    `XCHECK_OTHER(cfg_rdata, 32)
    `undef XCHECK_OTHER
    $display("XCHECK other outputs %s: %0d of %0d bits unknown%s%s", moment, unknown, total,
             list == "" ? "" : " in", list);
  endtask

  string unknown_names = "";

  initial begin
    #(RESET_NS);
    report_others("in reset");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(RUN_NS);
    report_others("after reset");

    if (ready_rise < 0.0) begin
      $display("XCHECK ld_ready still low %0.0f ns after reset", RUN_NS);
    end else begin
      $display("XCHECK ld_ready rose %0.1f ns after reset", ready_rise - RESET_NS);
    end
    foreach (control_unknown[name]) begin
      unknown_names = {unknown_names, " ", name};
      $display("XCHECK unknown %s on %0d clock edges, first at %0.2f ns", name, control_unknown[name],
               control_first[name]);
    end
    if (control_unknown.size() != 0) begin
      $error("XCHECK FAIL cms_top: control outputs unknown after reset:%s", unknown_names);
    end else begin
      $display("XCHECK PASS cms_top: ld_ready, res_valid and cfg_ack known from %0.0f ns in reset through %0.0f ns after it",
               JUDGE_FROM_NS, RUN_NS);
    end
    $finish;
  end

endmodule
