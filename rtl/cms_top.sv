// Top level of the compound mask search unit. It holds the load, residual and replay stages with
// their four banks, the replay tree to eight scoring tiles and the gather back to the select unit.
// A bank is written by one stage and read by the next, both at once when the reader follows the
// writer, and the reader drives it in any cycle in which it reads. The register port runs on its
// own clock and reaches the core only through the crossing modules.
module cms_top import cms_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out,

  input  logic ld_valid,
  output logic ld_ready,
  input  logic [119:0] ld_data,
  input  logic ld_sop,
  input  logic ld_eop,
  input  logic [3:0] ld_bsize,
  input  logic ld_kind,
  input  logic [1:0] ld_ii_mode,
  input  logic ld_dist_order,
  input  logic [7:0] ld_tag,

  output logic res_valid,
  input  logic res_ready,
  output logic [7:0] res_tag,
  output logic [3:0] res_bsize,
  output logic res_kind,
  output logic res_err,
  output logic res_wedge_valid,
  output logic [3:0] res_wedge_index,
  output logic res_wedge_sign,
  output logic [33:0] res_wedge_sse,
  output logic res_mask_sign,
  output logic [33:0] res_mask_sse,
  output logic [135:0] res_dist_sse,
  output logic [33:0] res_avg_sse,

  input  logic cfg_req,
  output logic cfg_ack,
  input  logic cfg_write,
  input  logic [3:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata
);

  // Resets
  logic rst;
  logic reg_rst;

  cms_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  cms_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .rst(reg_rst)
  );

  // Register port and crossings
  logic cfg_xfer_req;
  logic [15:0] cfg_xfer_data;
  logic cfg_xfer_ack;
  logic need_cfg;
  logic cfg_valid;
  logic [15:0] wedge_en;
  logic record_done;
  logic [2:0] err_event;
  logic st_xfer_req;
  logic [18:0] st_xfer_data;
  logic st_xfer_ack;

  cms_regs u_regs (
    .clk(reg_clk),
    .rst(reg_rst),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_xfer_req(cfg_xfer_req),
    .cfg_xfer_data(cfg_xfer_data),
    .cfg_xfer_ack(cfg_xfer_ack),
    .need_cfg(need_cfg),
    .st_xfer_req(st_xfer_req),
    .st_xfer_data(st_xfer_data),
    .st_xfer_ack(st_xfer_ack),
    .core_rst_async(rst)
  );

  cms_cfg_core u_cfg_core (
    .clk(clk),
    .rst(rst),
    .reg_rst_async(reg_rst),
    .cfg_xfer_req(cfg_xfer_req),
    .cfg_xfer_data(cfg_xfer_data),
    .cfg_xfer_ack(cfg_xfer_ack),
    .need_cfg(need_cfg),
    .cfg_valid(cfg_valid),
    .wedge_en(wedge_en),
    .record_done(record_done),
    .err_event(err_event),
    .st_xfer_req(st_xfer_req),
    .st_xfer_data(st_xfer_data),
    .st_xfer_ack(st_xfer_ack)
  );

  // Cycle parity for the banks that two stages share
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Load stage
  logic [1:0] load_write;
  logic [7:0] load_address;
  logic [119:0] load_write_data;
  logic [1:0] sp_full;
  logic [1:0] sp_open;
  logic [8:0] sp_written;
  pass_ctx_t sp_ctx0;
  pass_ctx_t sp_ctx1;
  logic [1:0] sp_reading;
  logic [1:0] sp_release;

  cms_load u_load (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_data(ld_data),
    .ld_sop(ld_sop),
    .ld_eop(ld_eop),
    .ld_bsize(ld_bsize),
    .ld_kind(ld_kind),
    .ld_ii_mode(ld_ii_mode),
    .ld_dist_order(ld_dist_order),
    .ld_tag(ld_tag),
    .phase(phase),
    .cfg_valid(cfg_valid),
    .wedge_en(wedge_en),
    .err_event(err_event),
    .sp_write(load_write),
    .sp_address(load_address),
    .sp_write_data(load_write_data),
    .sp_full(sp_full),
    .sp_open(sp_open),
    .sp_written(sp_written),
    .sp_ctx0(sp_ctx0),
    .sp_ctx1(sp_ctx1),
    .sp_reading(sp_reading),
    .sp_release(sp_release)
  );

  // Residual stage
  logic [1:0] resid_read;
  logic [7:0] resid_read_address;
  logic [1:0] resid_write;
  logic [7:0] resid_write_address;
  logic [87:0] resid_write_data;
  logic [1:0] res_full;
  logic [7:0] res_written0;
  logic [7:0] res_written1;
  pass_ctx_t res_ctx0;
  pass_ctx_t res_ctx1;
  logic [1:0] res_release;
  logic [127:0] sp_read_data [2];
  logic replay_bank;
  logic replay_ending;

  cms_resid u_resid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .phase(phase),
    .sp_full(sp_full),
    .sp_open(sp_open),
    .sp_written(sp_written),
    .sp_ctx0(sp_ctx0),
    .sp_ctx1(sp_ctx1),
    .sp_reading(sp_reading),
    .sp_read(resid_read),
    .sp_address(resid_read_address),
    .sp_read_data0(sp_read_data[0][119:0]),
    .sp_read_data1(sp_read_data[1][119:0]),
    .sp_release(sp_release),
    .replay_bank(replay_bank),
    .replay_ending(replay_ending),
    .res_write(resid_write),
    .res_address(resid_write_address),
    .res_write_data(resid_write_data),
    .res_full(res_full),
    .res_written0(res_written0),
    .res_written1(res_written1),
    .res_ctx0(res_ctx0),
    .res_ctx1(res_ctx1),
    .res_release(res_release)
  );

  // Replay stage and the root of the tree
  logic [1:0] replay_read;
  logic [7:0] replay_address;
  logic [127:0] res_read_data [2];
  logic release_last;
  logic ctx_valid;
  pass_ctx_t ctx;
  logic rp_rst_n;
  logic rp_valid;
  logic rp_first;
  logic rp_last;
  logic [3:0] rp_bsize;
  logic [4:0] rp_x;
  logic [4:0] rp_y;
  logic [41:0] rp_r1d;
  logic [39:0] rp_d2;
  logic rf_kind;
  logic [1:0] rf_ii_mode;
  logic [39:0] rf_r1sq;
  logic [19:0] rf_absd;

  cms_replay u_replay (
    .clk(clk),
    .rst(rst),
    .phase(phase),
    .res_full(res_full),
    .res_written0(res_written0),
    .res_written1(res_written1),
    .res_ctx0(res_ctx0),
    .res_ctx1(res_ctx1),
    .read_bank(replay_bank),
    .ending(replay_ending),
    .res_read(replay_read),
    .res_address(replay_address),
    .res_read_data0(res_read_data[0][87:0]),
    .res_read_data1(res_read_data[1][87:0]),
    .res_release(res_release),
    .release_last(release_last),
    .ctx_valid(ctx_valid),
    .ctx(ctx),
    .rp_rst_n(rp_rst_n),
    .rp_valid(rp_valid),
    .rp_first(rp_first),
    .rp_last(rp_last),
    .rp_bsize(rp_bsize),
    .rp_x(rp_x),
    .rp_y(rp_y),
    .rp_r1d(rp_r1d),
    .rp_d2(rp_d2),
    .rf_kind(rf_kind),
    .rf_ii_mode(rf_ii_mode),
    .rf_r1sq(rf_r1sq),
    .rf_absd(rf_absd)
  );

  // Banks, each driven by its reader in the cycles in which it reads
  logic sp_enable [2];
  logic sp_write [2];
  logic [7:0] sp_address [2];
  logic res_enable [2];
  logic res_write [2];
  logic [7:0] res_address [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sp_enable[b] = resid_read[b] | load_write[b];
      sp_write[b] = ~resid_read[b] & load_write[b];
      sp_address[b] = resid_read[b] ? resid_read_address : load_address;
      res_enable[b] = replay_read[b] | resid_write[b];
      res_write[b] = ~replay_read[b] & resid_write[b];
      res_address[b] = replay_read[b] ? replay_address : resid_write_address;
    end
  end

  cms_sram u_sp_buf0 (
    .clk(clk),
    .enable(sp_enable[0]),
    .write(sp_write[0]),
    .address(sp_address[0]),
    .write_data({8'd0, load_write_data}),
    .read_data(sp_read_data[0])
  );

  cms_sram u_sp_buf1 (
    .clk(clk),
    .enable(sp_enable[1]),
    .write(sp_write[1]),
    .address(sp_address[1]),
    .write_data({8'd0, load_write_data}),
    .read_data(sp_read_data[1])
  );

  cms_sram u_res_buf0 (
    .clk(clk),
    .enable(res_enable[0]),
    .write(res_write[0]),
    .address(res_address[0]),
    .write_data({40'd0, resid_write_data}),
    .read_data(res_read_data[0])
  );

  cms_sram u_res_buf1 (
    .clk(clk),
    .enable(res_enable[1]),
    .write(res_write[1]),
    .address(res_address[1]),
    .write_data({40'd0, resid_write_data}),
    .read_data(res_read_data[1])
  );

  // Top slot and unmasked sums
  logic [131:0] slot_sums;
  logic [131:0] um_sums;

  cms_slot u_slot (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rf_valid(rp_valid),
    .rf_first(rp_first),
    .rf_last(rp_last),
    .rf_bsize(rp_bsize),
    .rf_x(rp_x),
    .rf_y(rp_y),
    .rf_kind(rf_kind),
    .rf_ii_mode(rf_ii_mode),
    .rf_r1d(rp_r1d),
    .rf_d2(rp_d2),
    .rf_absd(rf_absd),
    .slot_valid(),
    .slot_sums(slot_sums)
  );

  cms_unmasked u_unmasked (
    .clk(clk),
    .rst(rst),
    .rf_valid(rp_valid),
    .rf_first(rp_first),
    .rf_last(rp_last),
    .rf_r1d(rp_r1d),
    .rf_d2(rp_d2),
    .rf_r1sq(rf_r1sq),
    .um_valid(),
    .um_sums(um_sums)
  );

  // Select unit
  logic gt_valid;
  logic [3:0] gt_index;
  logic [131:0] gt_sums;

  cms_select u_select (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ctx_valid(ctx_valid),
    .ctx(ctx),
    .release_last(release_last),
    .slot_sums(slot_sums),
    .um_sums(um_sums),
    .gt_valid(gt_valid),
    .gt_index(gt_index),
    .gt_sums(gt_sums),
    .res_ready(res_ready),
    .res_valid(res_valid),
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
    .record_done(record_done)
  );

  // Gather root
  logic [1:0] stub_select;
  logic junction_select;
  logic [131:0] junction_sums [2];

  cms_gather_root u_gather_root (
    .clk(clk),
    .gt_valid(gt_valid),
    .gt_index(gt_index),
    .stub_select(stub_select),
    .junction_select(junction_select),
    .junction0_sums(junction_sums[0]),
    .junction1_sums(junction_sums[1]),
    .gt_sums(gt_sums)
  );

  // Junction j feeds stubs 2j and 2j + 1
  logic junction_rst_n [2];
  logic junction_valid [2];
  logic junction_first [2];
  logic junction_last [2];
  logic [3:0] junction_bsize [2];
  logic [4:0] junction_x [2];
  logic [4:0] junction_y [2];
  logic [41:0] junction_r1d [2];
  logic [39:0] junction_d2 [2];
  logic [131:0] stub_sums [4];

  cms_junction u_junction0 (
    .clk(clk),
    .in_rst_n(rp_rst_n),
    .in_valid(rp_valid),
    .in_first(rp_first),
    .in_last(rp_last),
    .in_bsize(rp_bsize),
    .in_x(rp_x),
    .in_y(rp_y),
    .in_r1d(rp_r1d),
    .in_d2(rp_d2),
    .out_rst_n(junction_rst_n[0]),
    .out_valid(junction_valid[0]),
    .out_first(junction_first[0]),
    .out_last(junction_last[0]),
    .out_bsize(junction_bsize[0]),
    .out_x(junction_x[0]),
    .out_y(junction_y[0]),
    .out_r1d(junction_r1d[0]),
    .out_d2(junction_d2[0]),
    .stub0_sums(stub_sums[0]),
    .stub1_sums(stub_sums[1]),
    .stub_select(junction_select),
    .sums(junction_sums[0])
  );

  cms_junction u_junction1 (
    .clk(clk),
    .in_rst_n(rp_rst_n),
    .in_valid(rp_valid),
    .in_first(rp_first),
    .in_last(rp_last),
    .in_bsize(rp_bsize),
    .in_x(rp_x),
    .in_y(rp_y),
    .in_r1d(rp_r1d),
    .in_d2(rp_d2),
    .out_rst_n(junction_rst_n[1]),
    .out_valid(junction_valid[1]),
    .out_first(junction_first[1]),
    .out_last(junction_last[1]),
    .out_bsize(junction_bsize[1]),
    .out_x(junction_x[1]),
    .out_y(junction_y[1]),
    .out_r1d(junction_r1d[1]),
    .out_d2(junction_d2[1]),
    .stub0_sums(stub_sums[2]),
    .stub1_sums(stub_sums[3]),
    .stub_select(junction_select),
    .sums(junction_sums[1])
  );

  // Stub s feeds tiles 2s and 2s + 1
  logic stub_rst_n [4];
  logic stub_valid [4];
  logic stub_first [4];
  logic stub_last [4];
  logic [3:0] stub_bsize [4];
  logic [4:0] stub_x [4];
  logic [4:0] stub_y [4];
  logic [41:0] stub_r1d [4];
  logic [39:0] stub_d2 [4];
  logic [87:0] tile_mrd [8];
  logic [87:0] tile_md2 [8];
  logic [87:0] tile_m2d2 [8];

  cms_stub u_stub0 (
    .clk(clk),
    .in_rst_n(junction_rst_n[0]),
    .in_valid(junction_valid[0]),
    .in_first(junction_first[0]),
    .in_last(junction_last[0]),
    .in_bsize(junction_bsize[0]),
    .in_x(junction_x[0]),
    .in_y(junction_y[0]),
    .in_r1d(junction_r1d[0]),
    .in_d2(junction_d2[0]),
    .tile_rst_n(stub_rst_n[0]),
    .tile_valid(stub_valid[0]),
    .tile_first(stub_first[0]),
    .tile_last(stub_last[0]),
    .tile_bsize(stub_bsize[0]),
    .tile_x(stub_x[0]),
    .tile_y(stub_y[0]),
    .tile_r1d(stub_r1d[0]),
    .tile_d2(stub_d2[0]),
    .tile0_mrd(tile_mrd[0]),
    .tile0_md2(tile_md2[0]),
    .tile0_m2d2(tile_m2d2[0]),
    .tile1_mrd(tile_mrd[1]),
    .tile1_md2(tile_md2[1]),
    .tile1_m2d2(tile_m2d2[1]),
    .mask_select(stub_select),
    .sums(stub_sums[0])
  );

  cms_stub u_stub1 (
    .clk(clk),
    .in_rst_n(junction_rst_n[0]),
    .in_valid(junction_valid[0]),
    .in_first(junction_first[0]),
    .in_last(junction_last[0]),
    .in_bsize(junction_bsize[0]),
    .in_x(junction_x[0]),
    .in_y(junction_y[0]),
    .in_r1d(junction_r1d[0]),
    .in_d2(junction_d2[0]),
    .tile_rst_n(stub_rst_n[1]),
    .tile_valid(stub_valid[1]),
    .tile_first(stub_first[1]),
    .tile_last(stub_last[1]),
    .tile_bsize(stub_bsize[1]),
    .tile_x(stub_x[1]),
    .tile_y(stub_y[1]),
    .tile_r1d(stub_r1d[1]),
    .tile_d2(stub_d2[1]),
    .tile0_mrd(tile_mrd[2]),
    .tile0_md2(tile_md2[2]),
    .tile0_m2d2(tile_m2d2[2]),
    .tile1_mrd(tile_mrd[3]),
    .tile1_md2(tile_md2[3]),
    .tile1_m2d2(tile_m2d2[3]),
    .mask_select(stub_select),
    .sums(stub_sums[1])
  );

  cms_stub u_stub2 (
    .clk(clk),
    .in_rst_n(junction_rst_n[1]),
    .in_valid(junction_valid[1]),
    .in_first(junction_first[1]),
    .in_last(junction_last[1]),
    .in_bsize(junction_bsize[1]),
    .in_x(junction_x[1]),
    .in_y(junction_y[1]),
    .in_r1d(junction_r1d[1]),
    .in_d2(junction_d2[1]),
    .tile_rst_n(stub_rst_n[2]),
    .tile_valid(stub_valid[2]),
    .tile_first(stub_first[2]),
    .tile_last(stub_last[2]),
    .tile_bsize(stub_bsize[2]),
    .tile_x(stub_x[2]),
    .tile_y(stub_y[2]),
    .tile_r1d(stub_r1d[2]),
    .tile_d2(stub_d2[2]),
    .tile0_mrd(tile_mrd[4]),
    .tile0_md2(tile_md2[4]),
    .tile0_m2d2(tile_m2d2[4]),
    .tile1_mrd(tile_mrd[5]),
    .tile1_md2(tile_md2[5]),
    .tile1_m2d2(tile_m2d2[5]),
    .mask_select(stub_select),
    .sums(stub_sums[2])
  );

  cms_stub u_stub3 (
    .clk(clk),
    .in_rst_n(junction_rst_n[1]),
    .in_valid(junction_valid[1]),
    .in_first(junction_first[1]),
    .in_last(junction_last[1]),
    .in_bsize(junction_bsize[1]),
    .in_x(junction_x[1]),
    .in_y(junction_y[1]),
    .in_r1d(junction_r1d[1]),
    .in_d2(junction_d2[1]),
    .tile_rst_n(stub_rst_n[3]),
    .tile_valid(stub_valid[3]),
    .tile_first(stub_first[3]),
    .tile_last(stub_last[3]),
    .tile_bsize(stub_bsize[3]),
    .tile_x(stub_x[3]),
    .tile_y(stub_y[3]),
    .tile_r1d(stub_r1d[3]),
    .tile_d2(stub_d2[3]),
    .tile0_mrd(tile_mrd[6]),
    .tile0_md2(tile_md2[6]),
    .tile0_m2d2(tile_m2d2[6]),
    .tile1_mrd(tile_mrd[7]),
    .tile1_md2(tile_md2[7]),
    .tile1_m2d2(tile_m2d2[7]),
    .mask_select(stub_select),
    .sums(stub_sums[3])
  );

  // Tile t carries scan chains 2t and 2t + 1

  cms_tile u_tile0 (
    .clk(clk),
    .rst_n(stub_rst_n[0]),
    .tile_id(3'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .rp_valid(stub_valid[0]),
    .rp_first(stub_first[0]),
    .rp_last(stub_last[0]),
    .rp_bsize(stub_bsize[0]),
    .rp_x(stub_x[0]),
    .rp_y(stub_y[0]),
    .rp_r1d(stub_r1d[0]),
    .rp_d2(stub_d2[0]),
    .acc_valid(),
    .acc_mrd(tile_mrd[0]),
    .acc_md2(tile_md2[0]),
    .acc_m2d2(tile_m2d2[0])
  );

  cms_tile u_tile1 (
    .clk(clk),
    .rst_n(stub_rst_n[0]),
    .tile_id(3'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .rp_valid(stub_valid[0]),
    .rp_first(stub_first[0]),
    .rp_last(stub_last[0]),
    .rp_bsize(stub_bsize[0]),
    .rp_x(stub_x[0]),
    .rp_y(stub_y[0]),
    .rp_r1d(stub_r1d[0]),
    .rp_d2(stub_d2[0]),
    .acc_valid(),
    .acc_mrd(tile_mrd[1]),
    .acc_md2(tile_md2[1]),
    .acc_m2d2(tile_m2d2[1])
  );

  cms_tile u_tile2 (
    .clk(clk),
    .rst_n(stub_rst_n[1]),
    .tile_id(3'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .rp_valid(stub_valid[1]),
    .rp_first(stub_first[1]),
    .rp_last(stub_last[1]),
    .rp_bsize(stub_bsize[1]),
    .rp_x(stub_x[1]),
    .rp_y(stub_y[1]),
    .rp_r1d(stub_r1d[1]),
    .rp_d2(stub_d2[1]),
    .acc_valid(),
    .acc_mrd(tile_mrd[2]),
    .acc_md2(tile_md2[2]),
    .acc_m2d2(tile_m2d2[2])
  );

  cms_tile u_tile3 (
    .clk(clk),
    .rst_n(stub_rst_n[1]),
    .tile_id(3'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .rp_valid(stub_valid[1]),
    .rp_first(stub_first[1]),
    .rp_last(stub_last[1]),
    .rp_bsize(stub_bsize[1]),
    .rp_x(stub_x[1]),
    .rp_y(stub_y[1]),
    .rp_r1d(stub_r1d[1]),
    .rp_d2(stub_d2[1]),
    .acc_valid(),
    .acc_mrd(tile_mrd[3]),
    .acc_md2(tile_md2[3]),
    .acc_m2d2(tile_m2d2[3])
  );

  cms_tile u_tile4 (
    .clk(clk),
    .rst_n(stub_rst_n[2]),
    .tile_id(3'd4),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .rp_valid(stub_valid[2]),
    .rp_first(stub_first[2]),
    .rp_last(stub_last[2]),
    .rp_bsize(stub_bsize[2]),
    .rp_x(stub_x[2]),
    .rp_y(stub_y[2]),
    .rp_r1d(stub_r1d[2]),
    .rp_d2(stub_d2[2]),
    .acc_valid(),
    .acc_mrd(tile_mrd[4]),
    .acc_md2(tile_md2[4]),
    .acc_m2d2(tile_m2d2[4])
  );

  cms_tile u_tile5 (
    .clk(clk),
    .rst_n(stub_rst_n[2]),
    .tile_id(3'd5),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .rp_valid(stub_valid[2]),
    .rp_first(stub_first[2]),
    .rp_last(stub_last[2]),
    .rp_bsize(stub_bsize[2]),
    .rp_x(stub_x[2]),
    .rp_y(stub_y[2]),
    .rp_r1d(stub_r1d[2]),
    .rp_d2(stub_d2[2]),
    .acc_valid(),
    .acc_mrd(tile_mrd[5]),
    .acc_md2(tile_md2[5]),
    .acc_m2d2(tile_m2d2[5])
  );

  cms_tile u_tile6 (
    .clk(clk),
    .rst_n(stub_rst_n[3]),
    .tile_id(3'd6),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .rp_valid(stub_valid[3]),
    .rp_first(stub_first[3]),
    .rp_last(stub_last[3]),
    .rp_bsize(stub_bsize[3]),
    .rp_x(stub_x[3]),
    .rp_y(stub_y[3]),
    .rp_r1d(stub_r1d[3]),
    .rp_d2(stub_d2[3]),
    .acc_valid(),
    .acc_mrd(tile_mrd[6]),
    .acc_md2(tile_md2[6]),
    .acc_m2d2(tile_m2d2[6])
  );

  cms_tile u_tile7 (
    .clk(clk),
    .rst_n(stub_rst_n[3]),
    .tile_id(3'd7),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .rp_valid(stub_valid[3]),
    .rp_first(stub_first[3]),
    .rp_last(stub_last[3]),
    .rp_bsize(stub_bsize[3]),
    .rp_x(stub_x[3]),
    .rp_y(stub_y[3]),
    .rp_r1d(stub_r1d[3]),
    .rp_d2(stub_d2[3]),
    .acc_valid(),
    .acc_mrd(tile_mrd[7]),
    .acc_md2(tile_md2[7]),
    .acc_m2d2(tile_m2d2[7])
  );

  // Chains of the top's own flops are stitched in layout
  assign scan_out[22:16] = '0;

endmodule
