STATUS shows every core reset, however short (release 1.5).

The register side synchronized the core's internal reset, which lasts only two core cycles for a
short pulse on rst_n, so STATUS.CORE_RESET often missed it and RECORDS kept its old count. The
core sends a level from a flop instead, which rises one cycle after its internal reset and falls
18 cycles after the release, six cycles before the first status request can rise. The restart
wait before that request grows from 15 to 24 cycles to make room for both.

diff --git a/rtl/cms_cfg_core.sv b/rtl/cms_cfg_core.sv
index 64beff5..fa5af7b 100644
--- a/rtl/cms_cfg_core.sv
+++ b/rtl/cms_cfg_core.sv
@@ -18,7 +18,8 @@ module cms_cfg_core import cms_pkg::*; (
   input  logic [2:0] err_event,
   output logic st_xfer_req,
   output logic [18:0] st_xfer_data,
-  input  logic st_xfer_ack
+  input  logic st_xfer_ack,
+  output logic restarting
 );
 
   // Synchronizers
@@ -80,14 +81,14 @@ module cms_cfg_core import cms_pkg::*; (
   logic [15:0] records;
   logic [ERR_BITS-1:0] errors_pending;
   logic status_wanted;
-  logic [3:0] restart_wait;
+  logic [4:0] restart_wait;
   logic status_start;
   logic status_done;
 
-  // After a core reset the first request waits 15 cycles. A request cut short by
+  // After a core reset the first request waits 24 cycles. A request cut short by
   // the reset may still be captured by the register side up to three reg_clk
   // cycles later, and the held data must not change under that capture.
-  assign status_start = ~rst & ~st_xfer_req & ~status_ack_seen & ~reg_in_reset & (restart_wait == 4'd0)
+  assign status_start = ~rst & ~st_xfer_req & ~status_ack_seen & ~reg_in_reset & (restart_wait == 5'd0)
                         & (status_wanted | (|errors_pending));
   assign status_done = st_xfer_req & status_ack_seen;
 
@@ -97,14 +98,14 @@ module cms_cfg_core import cms_pkg::*; (
       records <= '0;
       errors_pending <= '0;
       status_wanted <= 1'b1;
-      restart_wait <= 4'hF;
+      restart_wait <= 5'd23;
     end else begin
       if (record_done) begin
         records <= records + 16'd1;
       end
 
-      if (restart_wait != 4'd0) begin
-        restart_wait <= restart_wait - 4'd1;
+      if (restart_wait != 5'd0) begin
+        restart_wait <= restart_wait - 5'd1;
       end
 
       if (status_start) begin
@@ -124,6 +125,16 @@ module cms_cfg_core import cms_pkg::*; (
     end
   end
 
+  // Reset level for STATUS.CORE_RESET
+  // The register side samples this level rather than rst, which can be as short as two
+  // cycles. It rises one cycle after rst and falls 18 cycles after rst is released, so it
+  // spans more than three of the slowest register-clock cycles (under five core cycles
+  // each) for any reset. It falls six cycles before the first status request can rise, so
+  // the register side always sees the core out of reset before it captures that request.
+  always_ff @(posedge clk) begin
+    restarting <= rst | (restart_wait > 5'd6);
+  end
+
   // Held data
   always_ff @(posedge clk) begin
     if (status_start) begin
diff --git a/rtl/cms_regs.sv b/rtl/cms_regs.sv
index b94ccbe..7585b25 100644
--- a/rtl/cms_regs.sv
+++ b/rtl/cms_regs.sv
@@ -21,7 +21,7 @@ module cms_regs import cms_pkg::*; (
   input  logic st_xfer_req,
   input  logic [18:0] st_xfer_data,
   output logic st_xfer_ack,
-  input  logic core_rst_async
+  input  logic core_restarting
 );
 
   // Synchronizers
@@ -50,7 +50,7 @@ module cms_regs import cms_pkg::*; (
 
   cms_sync u_core_reset_sync (
     .clk(clk),
-    .d(core_rst_async),
+    .d(core_restarting),
     .q(core_in_reset)
   );
 
diff --git a/rtl/cms_top.sv b/rtl/cms_top.sv
index 4668c14..8758a7c 100644
--- a/rtl/cms_top.sv
+++ b/rtl/cms_top.sv
@@ -74,6 +74,7 @@ module cms_top import cms_pkg::*; (
   logic st_xfer_req;
   logic [18:0] st_xfer_data;
   logic st_xfer_ack;
+  logic core_restarting;
 
   cms_regs u_regs (
     .clk(reg_clk),
@@ -91,7 +92,7 @@ module cms_top import cms_pkg::*; (
     .st_xfer_req(st_xfer_req),
     .st_xfer_data(st_xfer_data),
     .st_xfer_ack(st_xfer_ack),
-    .core_rst_async(rst)
+    .core_restarting(core_restarting)
   );
 
   cms_cfg_core u_cfg_core (
@@ -108,7 +109,8 @@ module cms_top import cms_pkg::*; (
     .err_event(err_event),
     .st_xfer_req(st_xfer_req),
     .st_xfer_data(st_xfer_data),
-    .st_xfer_ack(st_xfer_ack)
+    .st_xfer_ack(st_xfer_ack),
+    .restarting(core_restarting)
   );
 
   // Cycle parity for the banks that two stages share
