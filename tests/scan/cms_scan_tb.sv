// Scan shift through every chain of a stitched netlist, tile or top (SCAN_TOP)
`timescale 1ns / 1ps

module cms_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 23;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_LENGTH = 8192;
  localparam int MIN_COMPARED = 256;

  // Both clocks shift together in scan mode
  logic clk = 1'b0;

  always #(PERIOD_NS / 2) clk = !clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  cms_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ld_valid(1'b0),
    .ld_ready(),
    .ld_data(120'd0),
    .ld_sop(1'b0),
    .ld_eop(1'b0),
    .ld_bsize(4'd0),
    .ld_kind(1'b0),
    .ld_ii_mode(2'd0),
    .ld_dist_order(1'b0),
    .ld_tag(8'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_tag(),
    .res_bsize(),
    .res_kind(),
    .res_err(),
    .res_wedge_valid(),
    .res_wedge_index(),
    .res_wedge_sign(),
    .res_wedge_sse(),
    .res_mask_sign(),
    .res_mask_sse(),
    .res_dist_sse(),
    .res_avg_sse(),
    .cfg_req(1'b0),
    .cfg_ack(),
    .cfg_write(1'b0),
    .cfg_addr(4'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata()
  );
`else
  cms_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .tile_id(3'd0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rp_valid(1'b0),
    .rp_first(1'b0),
    .rp_last(1'b0),
    .rp_bsize(4'd0),
    .rp_x(5'd0),
    .rp_y(5'd0),
    .rp_r1d(42'd0),
    .rp_d2(40'd0),
    .acc_valid(),
    .acc_mrd(),
    .acc_md2(),
    .acc_m2d2()
  );
`endif

  // Chain lengths and inversions, traced from the netlist
  logic [31:0] chain_word [CHAINS];
  int length [CHAINS];
  logic inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [CHAINS-1:0] pattern [];
  string chain_file;
  int longest;
  int cycles;
  int failed;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    foreach (chain_word[k]) begin
      chain_word[k] = 'x;
    end
    $readmemh(chain_file, chain_word);

    longest = 0;
    foreach (chain_word[k]) begin
      if ($isunknown(chain_word[k]) || chain_word[k][31:1] == 0 || chain_word[k][31:1] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: no usable length for chain %0d in %s", k, chain_file);
      end
      length[k] = int'(chain_word[k][31:1]);
      inverted[k] = chain_word[k][0];
      longest = length[k] > longest ? length[k] : longest;
    end

    // Every chain sees at least its own length of random bits at scan_out.
    cycles = longest + (longest > MIN_COMPARED ? longest : MIN_COMPARED);
    pattern = new[cycles + 1];
    foreach (pattern[s]) begin
      for (int k = 0; k < CHAINS; k++) begin
        pattern[s][k] = 1'($urandom);
      end
    end

    // Shift
    // Inputs change on the falling edge, and scan_out is sampled just before that change,
    // after the rising edge that loaded pattern[s - 1] into the first flop.
    scan_in = pattern[0];
    for (int s = 1; s <= cycles; s++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (s >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[s - length[k]][k] ^ inverted[k])) begin
            if (mismatches[k] == 0) begin
              first_mismatch[k] = s;
            end
            mismatches[k]++;
          end
        end
      end
      scan_in = pattern[s];
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: %0d flops, inverted %0d, %0d bits compared, %0d wrong%s", k, length[k],
               inverted[k], compared[k], mismatches[k],
               mismatches[k] != 0 ? $sformatf(" from shift %0d", first_mismatch[k]) : "");
      failed += mismatches[k] != 0 || compared[k] < length[k];
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains shift wrong", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d shifts at %0.0f ns", CHAINS, cycles, PERIOD_NS);
    end
    $finish;
  end

endmodule
