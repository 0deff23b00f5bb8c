// Reset check of the tile in four states: no control output unknown once reset has acted
`timescale 1ns / 1ps

module cms_tile_xcheck_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 200;

  // The reset input is registered at the pin and then resets synchronously, so the
  // outputs are judged from the fourth edge of reset on.
  localparam int JUDGE_FROM = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2) clk = !clk;

  // Outputs
  logic [1:0] scan_out;
  logic acc_valid;
  logic [87:0] acc_mrd;
  logic [87:0] acc_md2;
  logic [87:0] acc_m2d2;

  cms_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(3'd0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .rp_valid(1'b0),
    .rp_first(1'b0),
    .rp_last(1'b0),
    .rp_bsize(4'd0),
    .rp_x(5'd0),
    .rp_y(5'd0),
    .rp_r1d(42'd0),
    .rp_d2(40'd0),
    .acc_valid(acc_valid),
    .acc_mrd(acc_mrd),
    .acc_md2(acc_md2),
    .acc_m2d2(acc_m2d2)
  );

  // Control outputs
  int control_unknown [string];
  realtime control_first [string];

  task automatic judge(string name, logic unknown);
    if (unknown) begin
      if (!control_unknown.exists(name)) begin
        control_unknown[name] = 0;
        control_first[name] = $realtime;
      end
      control_unknown[name]++;
    end
  endtask

  function automatic int unknown_bits(logic [87:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle >= JUDGE_FROM) begin
      judge("acc_valid", $isunknown(acc_valid));
      judge("scan_out", $isunknown(scan_out));
    end
  end

  // Other outputs, reported only
  task automatic report_data(string moment);
    $display("XCHECK data %s: acc_mrd %0d/88, acc_md2 %0d/88, acc_m2d2 %0d/88 bits unknown", moment,
             unknown_bits(acc_mrd, 88), unknown_bits(acc_md2, 88), unknown_bits(acc_m2d2, 88));
  endtask

  string unknown_names = "";

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    report_data("in reset");
    #(PERIOD_NS / 4) rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    report_data("after reset");

    foreach (control_unknown[name]) begin
      unknown_names = {unknown_names, " ", name};
      $display("XCHECK unknown %s in %0d cycles, first at %0.2f ns", name, control_unknown[name],
               control_first[name]);
    end
    if (control_unknown.size() != 0) begin
      $error("XCHECK FAIL cms_tile: control outputs unknown after reset:%s", unknown_names);
    end else begin
      $display("XCHECK PASS cms_tile: acc_valid and scan_out known from cycle %0d of reset through %0d cycles after it",
               JUDGE_FROM, RUN_CYCLES);
    end
    $finish;
  end

endmodule
