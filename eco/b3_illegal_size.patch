Blocks of an illegal size take no bank turn (design review B3, release 1.2.1).

The context of such a block is appended to the context of the block before it, in that block's
source bank, so the blocks after it keep their banks. The residual stage passes the appended
fields to the residual context of the same bank once the replay has released it, and the replay
pushes them right after the block's own context. Apply with patch -p1 from the repository root,
to a copy of rtl/.

--- a/rtl/cms_load.sv
+++ b/rtl/cms_load.sv
@@ -33,7 +33,11 @@
   output pass_ctx_t sp_ctx0,
   output pass_ctx_t sp_ctx1,
   input  logic [1:0] sp_reading,
-  input  logic [1:0] sp_release
+  input  logic [1:0] sp_release,
+  input  logic [1:0] res_full,
+  input  pass_ctx_t res_ctx0,
+  input  pass_ctx_t res_ctx1,
+  input  logic queue_room
 );
 
   typedef struct packed {
@@ -129,8 +133,10 @@
   // Beat at the head of the queue
   logic start;
   logic legal;
+  logic append_ok;
   logic start_legal;
   logic start_illegal;
+  logic append;
   logic ii_size_error;
   logic extend;
   logic cut;
@@ -145,10 +151,19 @@
   // The residual stage owns the even cycles of a bank that it reads while this stage writes it.
   assign port_taken = sp_reading[bank] & ~phase;
 
+  // A block of an illegal size takes no bank. Its context is appended to that of the block before
+  // it, in the other bank, once the residual stage reads that block or has released its bank, and
+  // that bank is held full until the residual stage has passed the appended context on. One
+  // appended context waits in a bank pair at a time, and only while the select unit's queue has
+  // room for it, so the replay can push it right after the block.
+  assign append_ok = queue_room & (bank ? ((sp_reading[0] & ~sp_ctx0.no_scores) | ~sp_full[0]) & ~(res_full[0] & res_ctx0.no_scores)
+                                        : ((sp_reading[1] & ~sp_ctx1.no_scores) | ~sp_full[1]) & ~(res_full[1] & res_ctx1.no_scores));
+
   assign legal = legal_bsize(head.bsize);
   assign start = head_valid & head.sop & ~block_open & bank_free;
   assign start_legal = start & legal;
   assign start_illegal = start & ~legal;
+  assign append = start_illegal & append_ok;
   assign ii_size_error = head.kind & ((head.bsize == BS_8X32) | (head.bsize == BS_32X8));
   assign extend = head_valid & ~head.sop & block_open & ~port_taken;
   assign cut = head_valid & head.sop & block_open;
@@ -156,9 +171,9 @@
   assign count_reached = words[7:0] == last_word;
 
   // A start of block while a block is open closes that block first and waits a cycle.
-  assign pop = head_valid & (head.sop ? ~block_open & bank_free : ~block_open | ~port_taken);
+  assign pop = head_valid & (head.sop ? ~block_open & bank_free & (legal | append_ok) : ~block_open | ~port_taken);
 
-  assign close = start_illegal | (start_legal & head.eop) | cut | (extend & (count_reached | head.eop));
+  assign close = (start_legal & head.eop) | cut | (extend & (count_reached | head.eop));
   assign close_error = cut | (extend & (count_reached ^ head.eop));
   assign close_words = cut ? words : words + 9'd1;
   assign write = start_legal | extend;
@@ -223,6 +238,11 @@
   always_ff @(posedge clk) begin
     if (start & ~bank) begin
       sp_ctx0 <= start_ctx;
+    end else if (append & bank) begin
+      sp_ctx0.tag <= start_ctx.tag;
+      sp_ctx0.bsize <= start_ctx.bsize;
+      sp_ctx0.kind <= start_ctx.kind;
+      sp_ctx0.no_scores <= start_ctx.no_scores;
     end else if (close & ~bank) begin
       sp_ctx0.words <= close_words;
       sp_ctx0.err <= sp_ctx0.err | close_error;
@@ -232,6 +252,11 @@
   always_ff @(posedge clk) begin
     if (start & bank) begin
       sp_ctx1 <= start_ctx;
+    end else if (append & ~bank) begin
+      sp_ctx1.tag <= start_ctx.tag;
+      sp_ctx1.bsize <= start_ctx.bsize;
+      sp_ctx1.kind <= start_ctx.kind;
+      sp_ctx1.no_scores <= start_ctx.no_scores;
     end else if (close & bank) begin
       sp_ctx1.words <= close_words;
       sp_ctx1.err <= sp_ctx1.err | close_error;
@@ -243,8 +268,8 @@
     if (rst) begin
       sp_full <= 2'b00;
     end else begin
-      sp_full[0] <= (sp_full[0] & ~sp_release[0]) | (close & ~bank);
-      sp_full[1] <= (sp_full[1] & ~sp_release[1]) | (close & bank);
+      sp_full[0] <= (sp_full[0] & ~sp_release[0]) | (close & ~bank) | (append & bank);
+      sp_full[1] <= (sp_full[1] & ~sp_release[1]) | (close & bank) | (append & ~bank);
     end
   end
 
@@ -254,7 +279,7 @@
       err_event <= '0;
     end else begin
       err_event[ERR_FRAMING] <= (close & close_error) | (start_legal & head.eop) | stray;
-      err_event[ERR_SIZE] <= start_illegal;
+      err_event[ERR_SIZE] <= append;
       err_event[ERR_II_SIZE] <= start_legal & ii_size_error;
     end
   end
--- a/rtl/cms_replay.sv
+++ b/rtl/cms_replay.sv
@@ -45,29 +45,34 @@
   // Next word to read
   logic [7:0] read_word;
   pass_ctx_t read_ctx;
+  pass_ctx_t beat_ctx;
   logic [7:0] written;
   logic present;
   logic lead;
   logic read_ready;
-  logic read_empty_pass;
   logic read_is_last;
   logic in_flight;
   logic flight_bank;
   logic word_valid;
 
-  assign read_ctx = read_bank ? res_ctx1 : res_ctx0;
+  logic push_appended;
+
+  // A cycle that pushes an appended context reads the other bank's context. It has no read in
+  // flight, so no word takes a context from it.
+  assign read_ctx = (read_bank ^ push_appended) ? res_ctx1 : res_ctx0;
   assign written = read_bank ? res_written1 : res_written0;
   assign present = res_full[read_bank] | (read_word < written);
 
   // A block that starts from idle waits for 16 words, or for the whole block, so that the
   // residual stage stays far enough ahead to start the next block before this one ends.
   assign lead = res_full[read_bank] | word_valid | in_flight | (read_word != 8'd0) | (written >= 8'd16);
-  assign read_ready = ~phase & present & lead & ~read_ctx.no_scores;
-  assign read_empty_pass = res_full[read_bank] & read_ctx.no_scores;
+  assign read_ready = ~phase & present & lead;
 
   // Reads are at least two cycles apart, so a flag taken a cycle early still fits the word read.
+  // The size comes from the copy taken with the first word, because a cycle that pushes an
+  // appended context reads the other bank's context.
   always_ff @(posedge clk) begin
-    read_is_last <= read_word == 8'(block_words(read_ctx.bsize) - 9'd1);
+    read_is_last <= read_word == 8'(block_words(beat_ctx.bsize) - 9'd1);
   end
 
   // The residual stage writes this bank in any cycle only while ending is low.
@@ -80,7 +85,6 @@
   logic word_half;
   logic word_first;
   logic word_last;
-  pass_ctx_t beat_ctx;
   logic [8:0] beat;
 
   // Beat control
@@ -90,7 +94,7 @@
   logic emit;
   logic capture;
   logic issue;
-  logic push_empty;
+  logic appended;
 
   // The select unit lowers release_last a cycle after it sees a context, so ignore it until then.
   assign release_seen = release_last & ~push_pending & ~ctx_valid;
@@ -99,13 +103,18 @@
   assign emit = word_valid & ~hold;
   assign capture = in_flight & (~word_valid | (word_half & emit));
   assign issue = read_ready & ~in_flight & (~word_valid | ~word_half | emit);
-  assign push_empty = read_empty_pass & ~word_valid & ~in_flight & release_seen;
+
+  // Appended contexts
+  // A context with no scores waits in the bank of the pass before it, which the replay has left
+  // by then. It is pushed once that pass's own context has gone, and the bank is released with it.
+  assign appended = res_full[~read_bank] & (read_bank ? res_ctx0.no_scores : res_ctx1.no_scores);
+  assign push_appended = appended & ~in_flight & ~(word_valid & word_last) & ~push_pending & ~ctx_valid;
 
   assign res_read[0] = issue & ~read_bank;
   assign res_read[1] = issue & read_bank;
   assign res_address = read_word;
-  assign res_release[0] = ((capture & read_is_last) | push_empty) & ~read_bank;
-  assign res_release[1] = ((capture & read_is_last) | push_empty) & read_bank;
+  assign res_release[0] = (capture & read_is_last & ~read_bank) | (push_appended & read_bank);
+  assign res_release[1] = (capture & read_is_last & read_bank) | (push_appended & ~read_bank);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -114,7 +123,7 @@
       in_flight <= 1'b0;
     end else begin
       in_flight <= issue;
-      if ((capture & read_is_last) | push_empty) begin
+      if (capture & read_is_last) begin
         read_bank <= ~read_bank;
         read_word <= 8'd0;
       end else if (capture) begin
@@ -171,7 +180,7 @@
       push_pending <= 1'b0;
       ctx_valid <= 1'b0;
     end else begin
-      push_pending <= (emit & word_half & word_last) | push_empty;
+      push_pending <= (emit & word_half & word_last) | push_appended;
       ctx_valid <= push_pending;
     end
   end
@@ -179,7 +188,7 @@
   always_ff @(posedge clk) begin
     if (emit & word_half & word_last) begin
       ctx <= beat_ctx;
-    end else if (push_empty) begin
+    end else if (push_appended) begin
       ctx <= read_ctx;
     end
   end
--- a/rtl/cms_resid.sv
+++ b/rtl/cms_resid.sv
@@ -43,6 +43,7 @@
   logic start;
   logic start_empty;
   logic start_scored;
+  logic [1:0] take_appended;
   logic zero;
   logic present;
   logic slot;
@@ -68,6 +69,13 @@
   assign start_empty = start & sp_full[bank] & next_ctx.no_scores;
   assign start_scored = start & ~start_empty;
 
+  // Appended contexts
+  // A source bank that holds an appended context with no scores passes it on to the residual
+  // context of the same bank once the replay has released that bank, and the residual bank then
+  // stays full until the replay has pushed the context.
+  assign take_appended[0] = sp_full[0] & sp_ctx0.no_scores & ~res_open[0] & ~res_full[0];
+  assign take_appended[1] = sp_full[1] & sp_ctx1.no_scores & ~res_open[1] & ~res_full[1];
+
   // Issue slots
   // A write lands three cycles after its read. Reads in even cycles therefore write in odd ones,
   // which the replay stage leaves free. Any cycle is used only when the load stage has closed the
@@ -88,7 +96,7 @@
       end else if (issue_last) begin
         active <= 1'b0;
       end
-      if (start_empty | issue_last) begin
+      if (issue_last) begin
         bank <= ~bank;
       end
     end
@@ -109,8 +117,8 @@
   assign sp_read[0] = issue & ~zero & ~bank;
   assign sp_read[1] = issue & ~zero & bank;
   assign sp_address = index;
-  assign sp_release[0] = (start_empty | issue_last) & ~bank;
-  assign sp_release[1] = (start_empty | issue_last) & bank;
+  assign sp_release[0] = (issue_last & ~next_ctx.no_scores & ~bank) | take_appended[0];
+  assign sp_release[1] = (issue_last & ~next_ctx.no_scores & bank) | take_appended[1];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -200,16 +208,32 @@
   always_ff @(posedge clk) begin
     if (start & ~bank) begin
       res_ctx0 <= next_ctx;
-    end else if (issue_last & ~bank) begin
-      res_ctx0.err <= next_ctx.err;
+    end else begin
+      if (issue_last & ~bank) begin
+        res_ctx0.err <= next_ctx.err;
+      end
+      if (take_appended[0]) begin
+        res_ctx0.tag <= sp_ctx0.tag;
+        res_ctx0.bsize <= sp_ctx0.bsize;
+        res_ctx0.kind <= sp_ctx0.kind;
+        res_ctx0.no_scores <= sp_ctx0.no_scores;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     if (start & bank) begin
       res_ctx1 <= next_ctx;
-    end else if (issue_last & bank) begin
-      res_ctx1.err <= next_ctx.err;
+    end else begin
+      if (issue_last & bank) begin
+        res_ctx1.err <= next_ctx.err;
+      end
+      if (take_appended[1]) begin
+        res_ctx1.tag <= sp_ctx1.tag;
+        res_ctx1.bsize <= sp_ctx1.bsize;
+        res_ctx1.kind <= sp_ctx1.kind;
+        res_ctx1.no_scores <= sp_ctx1.no_scores;
+      end
     end
   end
 
@@ -220,8 +244,8 @@
     end else begin
       res_open[0] <= (res_open[0] & ~(write_valid & write_last & ~write_bank)) | (start_scored & ~bank);
       res_open[1] <= (res_open[1] & ~(write_valid & write_last & write_bank)) | (start_scored & bank);
-      res_full[0] <= (res_full[0] & ~res_release[0]) | (start_empty & ~bank) | (write_valid & write_last & ~write_bank);
-      res_full[1] <= (res_full[1] & ~res_release[1]) | (start_empty & bank) | (write_valid & write_last & write_bank);
+      res_full[0] <= (res_full[0] & ~res_release[0]) | take_appended[0] | (write_valid & write_last & ~write_bank);
+      res_full[1] <= (res_full[1] & ~res_release[1]) | take_appended[1] | (write_valid & write_last & write_bank);
     end
   end
 
--- a/rtl/cms_select.sv
+++ b/rtl/cms_select.sv
@@ -13,6 +13,7 @@
   input logic ctx_valid,
   input pass_ctx_t ctx,
   output logic release_last,
+  output logic queue_room,
   input logic [131:0] slot_sums,
   input logic [131:0] um_sums,
   output logic gt_valid,
@@ -227,8 +228,10 @@
     end
   end
 
-  // The count term only matters when the replay sends contexts with no scores in a row
-  assign release_last = !holding && (fifo_count <= COUNT_W'(FIFO_DEPTH - 2));
+  // Room for a scored context and a context with no scores appended behind it. The load stage
+  // appends one only with room, so its push needs no release.
+  assign queue_room = fifo_count <= COUNT_W'(FIFO_DEPTH - 2);
+  assign release_last = !holding && queue_room;
 
   // Phase counter
   logic [PHASE_W-1:0] next_phase;
--- a/rtl/cms_top.sv
+++ b/rtl/cms_top.sv
@@ -122,6 +122,12 @@
     end
   end
 
+  // Residual banks and select queue room, seen by the load stage
+  logic [1:0] res_full;
+  pass_ctx_t res_ctx0;
+  pass_ctx_t res_ctx1;
+  logic queue_room;
+
   // Load stage
   logic [1:0] load_write;
   logic [7:0] load_address;
@@ -161,7 +167,11 @@
     .sp_ctx0(sp_ctx0),
     .sp_ctx1(sp_ctx1),
     .sp_reading(sp_reading),
-    .sp_release(sp_release)
+    .sp_release(sp_release),
+    .res_full(res_full),
+    .res_ctx0(res_ctx0),
+    .res_ctx1(res_ctx1),
+    .queue_room(queue_room)
   );
 
   // Residual stage
@@ -170,11 +180,8 @@
   logic [1:0] resid_write;
   logic [7:0] resid_write_address;
   logic [87:0] resid_write_data;
-  logic [1:0] res_full;
   logic [7:0] res_written0;
   logic [7:0] res_written1;
-  pass_ctx_t res_ctx0;
-  pass_ctx_t res_ctx1;
   logic [1:0] res_release;
   logic [127:0] sp_read_data [2];
   logic replay_bank;
@@ -367,6 +374,7 @@
     .ctx_valid(ctx_valid),
     .ctx(ctx),
     .release_last(release_last),
+    .queue_room(queue_room),
     .slot_sums(slot_sums),
     .um_sums(um_sums),
     .gt_valid(gt_valid),
