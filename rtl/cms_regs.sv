// Register port on reg_clk, and the register side of both clock-domain crossings.
// A request is taken once, answered by a one-cycle cfg_ack in the next cycle, and
// the next one is taken only after cfg_req has been low. WEDGE_EN goes to the core
// on a four-phase handshake over held data after every write, after reset and while
// the core asks for it. Status comes back the same way and feeds STATUS and ERRORS.
module cms_regs import cms_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic cfg_req,
  output logic cfg_ack,
  input  logic cfg_write,
  input  logic [3:0] cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] cfg_rdata,
  output logic cfg_xfer_req,
  output logic [15:0] cfg_xfer_data,
  input  logic cfg_xfer_ack,
  input  logic need_cfg,
  input  logic st_xfer_req,
  input  logic [18:0] st_xfer_data,
  output logic st_xfer_ack,
  input  logic core_rst_async
);

  // Synchronizers
  logic cfg_ack_seen;
  logic need_cfg_seen;
  logic status_req_seen;
  logic core_in_reset;

  cms_sync u_cfg_ack_sync (
    .clk(clk),
    .d(cfg_xfer_ack),
    .q(cfg_ack_seen)
  );

  cms_sync u_need_cfg_sync (
    .clk(clk),
    .d(need_cfg),
    .q(need_cfg_seen)
  );

  cms_sync u_status_req_sync (
    .clk(clk),
    .d(st_xfer_req),
    .q(status_req_seen)
  );

  cms_sync u_core_reset_sync (
    .clk(clk),
    .d(core_rst_async),
    .q(core_in_reset)
  );

  // Registers
  logic [15:0] wedge_en;
  logic [15:0] records;
  logic [ERR_BITS-1:0] errors;
  logic cfg_pending;
  logic status_fresh;

  // Request decode
  logic served;
  logic status_wait;
  logic take;
  logic write_wedge_en;
  logic [ERR_BITS-1:0] errors_clear;
  logic [31:0] read_value;
  logic ack_pulse;

  // After our own reset a STATUS read is held until status arrives or the core is seen in reset
  assign status_wait = ~cfg_write & (cfg_addr == REG_STATUS) & ~status_fresh;
  assign take = cfg_req & ~served & ~status_wait;
  assign write_wedge_en = take & cfg_write & (cfg_addr == REG_WEDGE_EN);
  assign errors_clear = (take & cfg_write & (cfg_addr == REG_ERRORS)) ? cfg_wdata[ERR_BITS-1:0] : '0;

  always_comb begin
    case (cfg_addr)
      REG_ID: read_value = ID_VALUE;
      REG_WEDGE_EN: read_value = {16'h0, wedge_en};
      REG_STATUS: read_value = {14'h0, core_in_reset, cfg_pending | need_cfg_seen, records};
      REG_ERRORS: read_value = {{(32 - ERR_BITS){1'b0}}, errors};
      default: read_value = '0;
    endcase
  end

  // Port response
  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
      ack_pulse <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      served <= cfg_req & (served | take);
      ack_pulse <= take;
      cfg_rdata <= (take & ~cfg_write) ? read_value : '0;
    end
  end

  // Gate the pulse with rst, so the port closes in the cycle the reset asserts.
  // A write taken in that cycle is undone by the reset, and the requester, still
  // holding cfg_req, is served again afterwards.
  assign cfg_ack = ack_pulse & ~rst;

  // Configuration to the core
  logic [15:0] wedge_en_next;
  logic config_start;
  logic config_done;
  logic sent_latest;

  assign wedge_en_next = write_wedge_en ? cfg_wdata[15:0] : wedge_en;
  assign config_start = ~rst & ~cfg_xfer_req & ~cfg_ack_seen & (cfg_pending | write_wedge_en | need_cfg_seen);
  assign config_done = cfg_xfer_req & cfg_ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      wedge_en <= WEDGE_EN_DEFAULT;
      cfg_xfer_req <= 1'b0;
      sent_latest <= 1'b0;
      cfg_pending <= 1'b1;
    end else begin
      wedge_en <= wedge_en_next;

      if (config_start) begin
        cfg_xfer_req <= 1'b1;
      end else if (config_done) begin
        cfg_xfer_req <= 1'b0;
      end

      if (config_start) begin
        sent_latest <= 1'b1;
      end else if (write_wedge_en) begin
        sent_latest <= 1'b0;
      end

      if (write_wedge_en) begin
        cfg_pending <= 1'b1;
      end else if (config_done & sent_latest) begin
        cfg_pending <= 1'b0;
      end
    end
  end

  // Held data
  always_ff @(posedge clk) begin
    if (config_start) begin
      cfg_xfer_data <= wedge_en_next;
    end
  end

  // Status from the core
  logic status_capture;
  logic [ERR_BITS-1:0] errors_received;

  assign status_capture = ~rst & status_req_seen & ~st_xfer_ack;
  assign errors_received = status_capture ? st_xfer_data[18:16] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_xfer_ack <= 1'b0;
      records <= '0;
      errors <= '0;
      status_fresh <= 1'b0;
    end else begin
      st_xfer_ack <= status_req_seen;

      if (core_in_reset) begin
        records <= '0;
      end else if (status_capture) begin
        records <= st_xfer_data[15:0];
      end

      // A new error wins over a clear in the same cycle
      errors <= (errors & ~errors_clear) | errors_received;

      if (status_capture | core_in_reset) begin
        status_fresh <= 1'b1;
      end
    end
  end

endmodule
