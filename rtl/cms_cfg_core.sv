// Core side of the configuration and status crossings.
// WEDGE_EN is captured from the register side's held data on the synchronized
// request. After a core reset no configuration is held and need_cfg asks for one,
// except while the register side is in reset, when the default is taken. Status
// (delivered records and error bits) goes back on its own handshake, where the
// latest value wins, and the core never waits for it.
module cms_cfg_core import cms_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic reg_rst_async,
  input  logic cfg_xfer_req,
  input  logic [15:0] cfg_xfer_data,
  output logic cfg_xfer_ack,
  output logic need_cfg,
  output logic cfg_valid,
  output logic [15:0] wedge_en,
  input  logic record_done,
  input  logic [2:0] err_event,
  output logic st_xfer_req,
  output logic [18:0] st_xfer_data,
  input  logic st_xfer_ack
);

  // Synchronizers
  logic reg_in_reset;
  logic cfg_req_seen;
  logic status_ack_seen;

  cms_sync u_reg_reset_sync (
    .clk(clk),
    .d(reg_rst_async),
    .q(reg_in_reset)
  );

  cms_sync u_cfg_req_sync (
    .clk(clk),
    .d(cfg_xfer_req),
    .q(cfg_req_seen)
  );

  cms_sync u_status_ack_sync (
    .clk(clk),
    .d(st_xfer_ack),
    .q(status_ack_seen)
  );

  // Configuration from the register side
  logic cfg_capture;

  // Transfers are neither taken nor acknowledged while the register side is in
  // reset, so a transfer racing that reset is never acknowledged without being taken.
  assign cfg_capture = ~rst & ~reg_in_reset & cfg_req_seen & ~cfg_xfer_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_xfer_ack <= 1'b0;
      cfg_valid <= 1'b0;
      // Asks already in reset, so that STATUS never shows a configuration held while none is
      need_cfg <= 1'b1;
    end else begin
      cfg_xfer_ack <= cfg_req_seen & ~reg_in_reset;

      if (reg_in_reset | cfg_capture) begin
        cfg_valid <= 1'b1;
      end

      need_cfg <= ~(cfg_valid | reg_in_reset | cfg_capture);
    end
  end

  always_ff @(posedge clk) begin
    if (reg_in_reset) begin
      wedge_en <= WEDGE_EN_DEFAULT;
    end else if (cfg_capture) begin
      wedge_en <= cfg_xfer_data;
    end
  end

  // Status to the register side
  logic [15:0] records;
  logic [ERR_BITS-1:0] errors_pending;
  logic status_wanted;
  logic [3:0] restart_wait;
  logic status_start;
  logic status_done;

  // After a core reset the first request waits 15 cycles. A request cut short by
  // the reset may still be captured by the register side up to three reg_clk
  // cycles later, and the held data must not change under that capture.
  assign status_start = ~rst & ~st_xfer_req & ~status_ack_seen & ~reg_in_reset & (restart_wait == 4'd0)
                        & (status_wanted | (|errors_pending));
  assign status_done = st_xfer_req & status_ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_xfer_req <= 1'b0;
      records <= '0;
      errors_pending <= '0;
      status_wanted <= 1'b1;
      restart_wait <= 4'hF;
    end else begin
      if (record_done) begin
        records <= records + 16'd1;
      end

      if (restart_wait != 4'd0) begin
        restart_wait <= restart_wait - 4'd1;
      end

      if (status_start) begin
        st_xfer_req <= 1'b1;
      end else if (status_done) begin
        st_xfer_req <= 1'b0;
      end

      // Error bits move into the held data when sent
      if (status_start) begin
        errors_pending <= err_event;
      end else begin
        errors_pending <= errors_pending | err_event;
      end

      status_wanted <= (status_wanted & ~status_start) | record_done | reg_in_reset;
    end
  end

  // Held data
  always_ff @(posedge clk) begin
    if (status_start) begin
      st_xfer_data <= {errors_pending, records};
    end
  end

endmodule
