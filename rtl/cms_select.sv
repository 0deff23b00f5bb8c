// Select unit. Pass contexts wait in a small FIFO, and the head starts once its tile sums have
// settled and the result register is free. At the start we copy the slot and unmasked sums and
// read the 16 wedge masks over the gather, and one SSE pipeline scores both signs of every
// candidate, filling the result fields in place. The record is offered 26 cycles after the first
// gather read, so an 8x8 pass every 32 cycles never waits.

// Sums keep only the bits that count modulo 2^46, and the context holds fields of other stages.
/* verilator lint_off UNUSEDSIGNAL */
module cms_select import cms_pkg::*; (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic ctx_valid,
  input pass_ctx_t ctx,
  output logic release_last,
  input logic [131:0] slot_sums,
  input logic [131:0] um_sums,
  output logic gt_valid,
  output logic [3:0] gt_index,
  input logic [131:0] gt_sums,
  input logic res_ready,
  output logic res_valid,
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
  output logic record_done
);
/* verilator lint_on UNUSEDSIGNAL */

  // Every SSE numerator is formed modulo 2^46. Bits [45:12] of it are the 34-bit result
  // whatever the terms wrap to, so each sum is kept only to the bits that reach bit 45.
  localparam int NUM_W = 46;
  localparam int TERM_W = NUM_W - 7;
  localparam int WEIGHTED_R1D_W = TERM_W - 2;
  localparam int WEIGHTED_D2_W = NUM_W - 5;
  localparam int WEIGHTED_SQUARE_W = NUM_W - 4;

  localparam int FIFO_DEPTH = 4;
  localparam int POINTER_W = 2;
  localparam int COUNT_W = 3;

  // Schedule, in cycles after the first gather read
  localparam int PHASE_W = 5;
  localparam int UNMASKED_FIRST = 1;
  localparam int UNMASKED_LAST = 5;
  localparam int GATHER_FIRST = GATHER_LATENCY + 1;
  localparam int GATHER_LAST = GATHER_LATENCY + WEDGES;
  localparam int SLOT_PHASE = GATHER_LATENCY + WEDGES + 1;
  localparam int DONE_PHASE = SLOT_PHASE + 3;

  localparam int AGE_READY = (SELECT_START_DELAY > 2) ? SELECT_START_DELAY - 2 : 0;
  localparam int AGE_W = 3;
  localparam int RELEASE_W = 5;

  // The unmasked items must clear the pipeline input before the first wedge arrives, and a
  // record must be out within an 8x8 pass of 32 cycles.
  if (GATHER_LATENCY < UNMASKED_LAST) begin : g_gather_too_early
    $error("gather latency leaves no room for the unmasked items");
  end
  if (DONE_PHASE + 4 > 32) begin : g_gather_too_late
    $error("gather latency makes a record longer than an 8x8 pass");
  end
  if (AGE_READY >= 2 ** AGE_W) begin : g_age_width
    $error("start delay does not fit the age counter");
  end
  if (RELEASE_DELAY >= 2 ** RELEASE_W) begin : g_release_width
    $error("release delay does not fit its counter");
  end

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [BSIZE_W-1:0] bsize;
    logic kind;
    logic dist_order;
    logic [WEDGES-1:0] wedge_en;
    logic err;
    logic no_scores;
  } entry_t;

  typedef enum logic [1:0] {
    ITEM_NONE,
    ITEM_UNMASKED,
    ITEM_WEDGE,
    ITEM_SLOT
  } item_t;

  logic start;
  logic busy;
  logic [PHASE_W-1:0] phase;
  logic record_held;
  logic take;

  // The record register clears one edge after rst rises, so the port is closed here at once
  assign res_valid = record_held & !rst;
  assign take = res_valid & res_ready;

  // Clock gates
  logic fifo_clk;
  logic work_clk;
  logic result_clk;
  logic stage3_valid;

  cms_clock_gate u_fifo_gate (
    .clk(clk),
    .enable(ctx_valid | rst),
    .test_enable(scan_en),
    .gated_clk(fifo_clk)
  );

  cms_clock_gate u_work_gate (
    .clk(clk),
    .enable(start | busy | rst),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  cms_clock_gate u_result_gate (
    .clk(clk),
    .enable(start | stage3_valid | rst),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // Context FIFO
  entry_t fifo_entry [FIFO_DEPTH];
  logic [AGE_W-1:0] fifo_age [FIFO_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] fifo_count;
  logic push;
  entry_t incoming;
  entry_t head;
  logic head_ready;

  assign push = ctx_valid & (fifo_count != COUNT_W'(FIFO_DEPTH));

  assign incoming.tag = ctx.tag;
  assign incoming.bsize = ctx.bsize;
  assign incoming.kind = ctx.kind;
  assign incoming.dist_order = ctx.dist_order;
  assign incoming.wedge_en = ctx.wedge_en;
  assign incoming.err = ctx.err | ctx.no_scores;
  assign incoming.no_scores = ctx.no_scores;

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (push && write_pointer == POINTER_W'(i)) begin
        fifo_age[i] <= '0;
      end else if (fifo_age[i] < AGE_W'(AGE_READY)) begin
        fifo_age[i] <= fifo_age[i] + AGE_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (start) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      if (push && !start) begin
        fifo_count <= fifo_count + COUNT_W'(1);
      end else if (start && !push) begin
        fifo_count <= fifo_count - COUNT_W'(1);
      end
    end
  end

  assign head = fifo_entry[read_pointer];
  assign head_ready = (fifo_count != '0) && (fifo_age[read_pointer] >= AGE_W'(AGE_READY));

  // Start only with the result register free and nothing in progress
  assign start = !rst && !busy && !record_held && head_ready;

  // Release of the replay's next last beat. It rises RELEASE_DELAY cycles after the first
  // gather read, so the next block's sums reach the tile outputs only after the stubs have
  // taken mask 15 of this one.
  logic holding;
  logic [RELEASE_W-1:0] release_count;
  logic release_done;

  if (RELEASE_DELAY > 0) begin : g_release_count
    always_ff @(posedge clk) begin
      if (rst) begin
        release_count <= '0;
      end else if (start && !head.no_scores) begin
        release_count <= RELEASE_W'(RELEASE_DELAY);
      end else if (release_count != '0) begin
        release_count <= release_count - RELEASE_W'(1);
      end
    end

    assign release_done = (release_count == RELEASE_W'(1));
  end else begin : g_release_at_start
    assign release_count = '0;
    assign release_done = start && !head.no_scores;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
    end else if (ctx_valid && !ctx.no_scores) begin
      holding <= 1'b1;
    end else if (release_done) begin
      holding <= 1'b0;
    end
  end

  // The count term only matters when the replay sends contexts with no scores in a row
  assign release_last = !holding && (fifo_count <= COUNT_W'(FIFO_DEPTH - 2));

  // Phase counter
  logic [PHASE_W-1:0] next_phase;

  assign next_phase = start ? '0 : phase + PHASE_W'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= '0;
    end else if (start) begin
      busy <= !head.no_scores;
      phase <= '0;
    end else if (busy) begin
      busy <= (phase != PHASE_W'(DONE_PHASE));
      phase <= next_phase;
    end
  end

  // Gather reads
  always_ff @(posedge clk) begin
    if (rst) begin
      gt_valid <= 1'b0;
      gt_index <= '0;
    end else if (start && !head.no_scores) begin
      gt_valid <= 1'b1;
      gt_index <= '0;
    end else if (gt_valid) begin
      gt_valid <= (gt_index != 4'd15);
      gt_index <= gt_index + 4'd1;
    end
  end

  // Pass under work
  logic work_kind;
  logic work_dist_order;
  logic [WEDGES-1:0] work_wedge_en;

  always_ff @(posedge work_clk) begin
    if (start) begin
      work_kind <= head.kind;
      work_dist_order <= head.dist_order;
      work_wedge_en <= head.wedge_en;
    end
  end

  // Copies taken with the first gather read. The next block's slot and unmasked sums can
  // arrive while this record still waits on the result port, so they are never read later.
  logic copy;
  logic [TERM_W-1:0] slot_mrd;
  logic [TERM_W-1:0] slot_md2;
  logic [NUM_W-1:0] slot_m2d2;
  logic [WEIGHTED_R1D_W-1:0] sum_r1d;
  logic [WEIGHTED_SQUARE_W-1:0] sum_d2;
  logic [SSE_W-1:0] offset_sign0;
  logic [SSE_W-1:0] offset_sign1;

  assign copy = busy && (phase == '0);

  always_ff @(posedge work_clk) begin
    if (copy) begin
      slot_mrd <= slot_sums[TERM_W-1:0];
      slot_md2 <= slot_sums[ACC_W +: TERM_W];
      slot_m2d2 <= NUM_W'($signed(slot_sums[2*ACC_W +: ACC_W]));
      sum_r1d <= um_sums[ACC_W +: WEIGHTED_R1D_W];
      sum_d2 <= um_sums[2*ACC_W +: WEIGHTED_SQUARE_W];
      offset_sign0 <= um_sums[SSE_W-1:0];
    end
  end

  // Offsets of the numerators above bit 12, R for sign 0 and R + sum d^2 + 2 * sum r1 d for
  // sign 1. Both carry 2048 below.
  always_ff @(posedge work_clk) begin
    if (busy && phase == PHASE_W'(UNMASKED_FIRST)) begin
      offset_sign1 <= offset_sign0 + sum_d2[SSE_W-1:0] + {sum_r1d[SSE_W-2:0], 1'b0};
    end
  end

  // Unmasked items, m = 4w for w = 8, 9, 11, 12, 13, built by steps of 1 or 2 in w from the
  // copies and kept as w * sum r1 d, w * sum d^2 and w^2 * sum d^2. A step adds
  // step * (2w + step) * sum d^2 to the square term. Sign 1 of each distance item is the
  // weight 64 - m of the other order.
  logic [WEIGHTED_R1D_W-1:0] weighted_r1d;
  logic [WEIGHTED_D2_W-1:0] weighted_d2;
  logic [WEIGHTED_SQUARE_W-1:0] weighted_square;
  logic step_by_two;
  logic [WEIGHTED_R1D_W-1:0] step_r1d;
  logic [WEIGHTED_D2_W-1:0] step_d2;
  logic [WEIGHTED_SQUARE_W-1:0] step_cross;
  logic [WEIGHTED_SQUARE_W-1:0] step_square;

  assign step_by_two = (phase == PHASE_W'(UNMASKED_FIRST + 1));
  assign step_r1d = step_by_two ? WEIGHTED_R1D_W'(sum_r1d << 1) : WEIGHTED_R1D_W'(sum_r1d);
  assign step_d2 = step_by_two ? WEIGHTED_D2_W'(sum_d2 << 1) : WEIGHTED_D2_W'(sum_d2);
  assign step_cross = step_by_two ? WEIGHTED_SQUARE_W'({weighted_d2, 2'd0}) : WEIGHTED_SQUARE_W'({weighted_d2, 1'd0});
  assign step_square = step_by_two ? WEIGHTED_SQUARE_W'(sum_d2 << 2) : WEIGHTED_SQUARE_W'(sum_d2);

  always_ff @(posedge work_clk) begin
    if (copy) begin
      weighted_r1d <= WEIGHTED_R1D_W'(um_sums[ACC_W +: WEIGHTED_R1D_W] << 3);
      weighted_d2 <= WEIGHTED_D2_W'(um_sums[2*ACC_W +: WEIGHTED_D2_W] << 3);
      weighted_square <= WEIGHTED_SQUARE_W'(um_sums[2*ACC_W +: WEIGHTED_SQUARE_W] << 6);
    end else if (busy && phase >= PHASE_W'(UNMASKED_FIRST) && phase < PHASE_W'(UNMASKED_LAST)) begin
      weighted_r1d <= weighted_r1d + step_r1d;
      weighted_d2 <= weighted_d2 + step_d2;
      weighted_square <= weighted_square + step_cross + step_square;
    end
  end

  // Gathered sums
  logic [TERM_W-1:0] wedge_mrd;
  logic [TERM_W-1:0] wedge_md2;
  logic [NUM_W-1:0] wedge_m2d2;

  always_ff @(posedge work_clk) begin
    wedge_mrd <= gt_sums[TERM_W-1:0];
    wedge_md2 <= gt_sums[ACC_W +: TERM_W];
    wedge_m2d2 <= NUM_W'($signed(gt_sums[2*ACC_W +: ACC_W]));
  end

  // Item schedule, one cycle ahead of the pipeline input
  item_t item_kind;
  logic [3:0] item_index;

  always_ff @(posedge clk) begin
    if (rst || !(start || busy)) begin
      item_kind <= ITEM_NONE;
      item_index <= '0;
    end else if (next_phase >= PHASE_W'(UNMASKED_FIRST) && next_phase <= PHASE_W'(UNMASKED_LAST)) begin
      item_kind <= ITEM_UNMASKED;
      item_index <= 4'(next_phase - PHASE_W'(UNMASKED_FIRST));
    end else if (next_phase >= PHASE_W'(GATHER_FIRST) && next_phase <= PHASE_W'(GATHER_LAST)) begin
      item_kind <= ITEM_WEDGE;
      item_index <= 4'(next_phase - PHASE_W'(GATHER_FIRST));
    end else if (next_phase == PHASE_W'(SLOT_PHASE)) begin
      item_kind <= ITEM_SLOT;
      item_index <= '0;
    end else begin
      item_kind <= ITEM_NONE;
      item_index <= '0;
    end
  end

  // Pipeline input
  logic [TERM_W-1:0] item_mrd;
  logic [TERM_W-1:0] item_md2;
  logic [NUM_W-1:0] item_m2d2;

  always_comb begin
    case (item_kind)
      ITEM_UNMASKED: begin
        item_mrd = {weighted_r1d, 2'd0};
        item_md2 = {weighted_d2[WEIGHTED_R1D_W-1:0], 2'd0};
        item_m2d2 = {weighted_square, 4'd0};
      end
      ITEM_SLOT: begin
        item_mrd = slot_mrd;
        item_md2 = slot_md2;
        item_m2d2 = slot_m2d2;
      end
      default: begin
        item_mrd = wedge_mrd;
        item_md2 = wedge_md2;
        item_m2d2 = wedge_m2d2;
      end
    endcase
  end

  // SSE stage 1, the mask terms
  item_t stage1_kind;
  logic [3:0] stage1_index;
  logic [NUM_W-1:0] stage1_sign0;
  logic [NUM_W-1:0] stage1_sign1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_kind <= ITEM_NONE;
    end else begin
      stage1_kind <= item_kind;
    end
    stage1_index <= item_index;
  end

  always_ff @(posedge work_clk) begin
    stage1_sign0 <= item_m2d2 + {item_mrd, 7'd0};
    stage1_sign1 <= item_m2d2 - {item_mrd, 7'd0} - {item_md2, 7'd0};
  end

  // SSE stage 2, the block offsets
  item_t stage2_kind;
  logic [3:0] stage2_index;
  logic [SSE_W-1:0] stage2_sse0;
  logic [SSE_W-1:0] stage2_sse1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_W-1:0] sign0_total;
  logic [NUM_W-1:0] sign1_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sign0_total = stage1_sign0 + {offset_sign0, 12'h800};
  assign sign1_total = stage1_sign1 + {offset_sign1, 12'h800};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_kind <= ITEM_NONE;
    end else begin
      stage2_kind <= stage1_kind;
    end
    stage2_index <= stage1_index;
  end

  always_ff @(posedge work_clk) begin
    stage2_sse0 <= sign0_total[NUM_W-1:12];
    stage2_sse1 <= sign1_total[NUM_W-1:12];
  end

  // Sign of each item
  item_t stage3_kind;
  logic [3:0] stage3_index;
  logic [SSE_W-1:0] stage3_sse;
  logic stage3_sign;
  logic either_sign;
  logic forced_sign1;
  logic pick_sign1;

  assign either_sign = (stage2_kind == ITEM_WEDGE || stage2_kind == ITEM_SLOT) && !work_kind;
  assign forced_sign1 = (stage2_kind == ITEM_UNMASKED) && (stage2_index != '0) && !work_dist_order;
  assign pick_sign1 = forced_sign1 || (either_sign && (stage2_sse1 < stage2_sse0));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_kind <= ITEM_NONE;
    end else begin
      stage3_kind <= stage2_kind;
    end
    stage3_index <= stage2_index;
  end

  always_ff @(posedge work_clk) begin
    stage3_sse <= pick_sign1 ? stage2_sse1 : stage2_sse0;
    stage3_sign <= pick_sign1;
  end

  assign stage3_valid = (stage3_kind != ITEM_NONE);

  // Result fields, written in place while the record is built
  logic better_wedge;

  assign better_wedge = work_wedge_en[stage3_index] && (!res_wedge_valid || (stage3_sse < res_wedge_sse));

  always_ff @(posedge result_clk) begin
    if (start) begin
      res_tag <= head.tag;
      res_bsize <= head.bsize;
      res_kind <= head.kind;
      res_err <= head.err;
      res_wedge_valid <= 1'b0;
      res_wedge_index <= '0;
      res_wedge_sign <= 1'b0;
      res_wedge_sse <= '0;
      res_mask_sign <= 1'b0;
      res_mask_sse <= '0;
      res_dist_sse <= '0;
      res_avg_sse <= '0;
    end else begin
      case (stage3_kind)
        ITEM_UNMASKED: begin
          // Constant slices, because a computed slice base was read differently by the
          // synthesis front end and the simulator
          case (stage3_index)
            4'd0: res_avg_sse <= stage3_sse;
            4'd1: res_dist_sse[0 * SSE_W +: SSE_W] <= stage3_sse;
            4'd2: res_dist_sse[1 * SSE_W +: SSE_W] <= stage3_sse;
            4'd3: res_dist_sse[2 * SSE_W +: SSE_W] <= stage3_sse;
            default: res_dist_sse[3 * SSE_W +: SSE_W] <= stage3_sse;
          endcase
        end
        ITEM_WEDGE: begin
          if (better_wedge) begin
            res_wedge_valid <= 1'b1;
            res_wedge_index <= stage3_index;
            res_wedge_sign <= stage3_sign;
            res_wedge_sse <= stage3_sse;
          end
        end
        ITEM_SLOT: begin
          res_mask_sign <= stage3_sign;
          res_mask_sse <= stage3_sse;
        end
        default: begin
        end
      endcase
    end
  end

  // Record handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      record_held <= 1'b0;
      record_done <= 1'b0;
    end else begin
      if (start && head.no_scores) begin
        record_held <= 1'b1;
      end else if (busy && phase == PHASE_W'(DONE_PHASE)) begin
        record_held <= 1'b1;
      end else if (take) begin
        record_held <= 1'b0;
      end
      record_done <= take;
    end
  end

endmodule
