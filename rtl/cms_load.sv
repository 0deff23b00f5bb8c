// The load stage frames the load port into blocks and writes each block, one beat a word, into the
// free source/prediction bank. Beats pass through a two-entry queue, so ld_ready can come from a
// flop while a start of block waits for a bank. The residual stage may read a bank behind the words
// written so far. While it does, this stage writes that bank only in odd cycles, and a closed bank
// is marked by its full flag, which the residual stage clears once it has read the bank.
module cms_load import cms_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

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

  input  logic phase,
  input  logic cfg_valid,
  input  logic [15:0] wedge_en,
  output logic [2:0] err_event,

  output logic [1:0] sp_write,
  output logic [7:0] sp_address,
  output logic [119:0] sp_write_data,
  output logic [1:0] sp_full,
  output logic [1:0] sp_open,
  output logic [8:0] sp_written,
  output pass_ctx_t sp_ctx0,
  output pass_ctx_t sp_ctx1,
  input  logic [1:0] sp_reading,
  input  logic [1:0] sp_release
);

  typedef struct packed {
    logic sop;
    logic eop;
    logic [3:0] bsize;
    logic kind;
    logic [1:0] ii_mode;
    logic dist_order;
    logic [7:0] tag;
    logic [15:0] wedge_en;
    logic [119:0] data;
  } beat_t;

  // Input queue
  beat_t incoming;
  beat_t head;
  beat_t tail;
  logic head_valid;
  logic tail_valid;
  logic ready_reg;
  logic accept;
  logic pop;
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;
  logic [1:0] entries;
  logic [1:0] entries_worst;

  // WEDGE_EN is taken with the beat as the port accepts it, not when the block opens behind the
  // queue, so that a register write after the first beat never reaches that block.
  assign incoming = {ld_sop, ld_eop, ld_bsize, ld_kind, ld_ii_mode, ld_dist_order, ld_tag, wedge_en, ld_data};
  assign ld_ready = ready_reg & ~rst;
  assign accept = ld_valid & ld_ready;
  assign head_load = (accept & (~head_valid | (pop & ~tail_valid))) | (pop & tail_valid);
  assign tail_load = accept & head_valid & (tail_valid | ~pop);

  cms_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | rst),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  cms_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load | rst),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid ? (~pop | tail_valid | accept) : accept;
      tail_valid <= tail_valid ? (~pop | accept) : tail_load;
    end
  end

  // Ready assumes a beat arrives whenever it is offered, so it never depends on ld_valid.
  assign entries = {1'b0, head_valid} + {1'b0, tail_valid};
  assign entries_worst = entries - {1'b0, pop} + {1'b0, ready_reg};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= cfg_valid & (entries_worst < 2'd2);
    end
  end

  // Framing state
  logic block_open;
  logic skipping;
  logic bank;
  logic [8:0] words;
  logic [7:0] last_word;
  logic bank_free;

  assign bank_free = ~sp_full[bank];

  // Beat at the head of the queue
  logic start;
  logic legal;
  logic start_legal;
  logic start_illegal;
  logic ii_size_error;
  logic extend;
  logic cut;
  logic stray;
  logic count_reached;
  logic close;
  logic close_error;
  logic [8:0] close_words;
  logic write;
  logic port_taken;

  // The residual stage owns the even cycles of a bank that it reads while this stage writes it.
  assign port_taken = sp_reading[bank] & ~phase;

  assign legal = legal_bsize(head.bsize);
  assign start = head_valid & head.sop & ~block_open & bank_free;
  assign start_legal = start & legal;
  assign start_illegal = start & ~legal;
  assign ii_size_error = head.kind & ((head.bsize == BS_8X32) | (head.bsize == BS_32X8));
  assign extend = head_valid & ~head.sop & block_open & ~port_taken;
  assign cut = head_valid & head.sop & block_open;
  assign stray = head_valid & ~head.sop & ~block_open & ~skipping;
  assign count_reached = words[7:0] == last_word;

  // A start of block while a block is open closes that block first and waits a cycle.
  assign pop = head_valid & (head.sop ? ~block_open & bank_free : ~block_open | ~port_taken);

  assign close = start_illegal | (start_legal & head.eop) | cut | (extend & (count_reached | head.eop));
  assign close_error = cut | (extend & (count_reached ^ head.eop));
  assign close_words = cut ? words : words + 9'd1;
  assign write = start_legal | extend;

  // Bank writes
  assign sp_write[0] = write & ~bank;
  assign sp_write[1] = write & bank;
  assign sp_address = start ? 8'd0 : words[7:0];
  assign sp_write_data = head.data;

  // Words written so far into the open bank
  assign sp_open[0] = block_open & ~bank;
  assign sp_open[1] = block_open & bank;
  assign sp_written = words;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
      skipping <= 1'b0;
      bank <= 1'b0;
    end else begin
      if (start_legal) begin
        block_open <= ~head.eop;
      end else if (close) begin
        block_open <= 1'b0;
      end
      if (start) begin
        skipping <= ~legal & ~head.eop;
      end else if (head_valid & ~head.sop & head.eop) begin
        skipping <= 1'b0;
      end
      if (close) begin
        bank <= ~bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      words <= 9'd1;
      last_word <= 8'(block_words(head.bsize) - 9'd1);
    end else if (extend) begin
      words <= words + 9'd1;
    end
  end

  // Pass context of each bank
  pass_ctx_t start_ctx;

  always_comb begin
    start_ctx.tag = head.tag;
    start_ctx.bsize = head.bsize;
    start_ctx.kind = head.kind & ~ii_size_error;
    start_ctx.ii_mode = head.ii_mode;
    start_ctx.dist_order = head.dist_order;
    start_ctx.wedge_en = head.wedge_en;
    start_ctx.err = ~legal | ii_size_error | head.eop;
    start_ctx.no_scores = ~legal;
    start_ctx.words = {8'd0, legal};
  end

  always_ff @(posedge clk) begin
    if (start & ~bank) begin
      sp_ctx0 <= start_ctx;
    end else if (close & ~bank) begin
      sp_ctx0.words <= close_words;
      sp_ctx0.err <= sp_ctx0.err | close_error;
    end
  end

  always_ff @(posedge clk) begin
    if (start & bank) begin
      sp_ctx1 <= start_ctx;
    end else if (close & bank) begin
      sp_ctx1.words <= close_words;
      sp_ctx1.err <= sp_ctx1.err | close_error;
    end
  end

  // Full flags
  always_ff @(posedge clk) begin
    if (rst) begin
      sp_full <= 2'b00;
    end else begin
      sp_full[0] <= (sp_full[0] & ~sp_release[0]) | (close & ~bank);
      sp_full[1] <= (sp_full[1] & ~sp_release[1]) | (close & bank);
    end
  end

  // Error events
  always_ff @(posedge clk) begin
    if (rst) begin
      err_event <= '0;
    end else begin
      err_event[ERR_FRAMING] <= (close & close_error) | (start_legal & head.eop) | stray;
      err_event[ERR_SIZE] <= start_illegal;
      err_event[ERR_II_SIZE] <= start_legal & ii_size_error;
    end
  end

endmodule
