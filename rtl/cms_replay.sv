// The replay stage reads a residual bank one word every two cycles, in even cycles only, and sends
// each word as two beats of two pixels, through a pixel register and the product register at the
// root of the tree. It may read a bank behind the residual stage's writes. The next bank's first
// word is read during a block's last word, so blocks follow each other with no idle cycle. A
// block's last beat waits in the word register while release_last is low, and the read made
// meanwhile for the next block is dropped and repeated, because the bank holds its read data for
// one cycle only.
module cms_replay import cms_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic phase,

  input  logic [1:0] res_full,
  input  logic [7:0] res_written0,
  input  logic [7:0] res_written1,
  input  pass_ctx_t res_ctx0,
  input  pass_ctx_t res_ctx1,
  output logic read_bank,
  output logic ending,
  output logic [1:0] res_read,
  output logic [7:0] res_address,
  input  logic [87:0] res_read_data0,
  input  logic [87:0] res_read_data1,
  output logic [1:0] res_release,

  input  logic release_last,
  output logic ctx_valid,
  output pass_ctx_t ctx,

  output logic rp_rst_n,
  output logic rp_valid,
  output logic rp_first,
  output logic rp_last,
  output logic [3:0] rp_bsize,
  output logic [4:0] rp_x,
  output logic [4:0] rp_y,
  output logic [41:0] rp_r1d,
  output logic [39:0] rp_d2,
  output logic rf_kind,
  output logic [1:0] rf_ii_mode,
  output logic [39:0] rf_r1sq,
  output logic [19:0] rf_absd
);

  // Next word to read
  logic [7:0] read_word;
  pass_ctx_t read_ctx;
  logic [7:0] written;
  logic present;
  logic lead;
  logic read_ready;
  logic read_empty_pass;
  logic read_is_last;
  logic in_flight;
  logic flight_bank;
  logic word_valid;

  assign read_ctx = read_bank ? res_ctx1 : res_ctx0;
  assign written = read_bank ? res_written1 : res_written0;
  assign present = res_full[read_bank] | (read_word < written);

  // A block that starts from idle waits for 16 words, or for the whole block, so that the
  // residual stage stays far enough ahead to start the next block before this one ends.
  assign lead = res_full[read_bank] | word_valid | in_flight | (read_word != 8'd0) | (written >= 8'd16);
  assign read_ready = ~phase & present & lead & ~read_ctx.no_scores;
  assign read_empty_pass = res_full[read_bank] & read_ctx.no_scores;

  // Reads are at least two cycles apart, so a flag taken a cycle early still fits the word read.
  always_ff @(posedge clk) begin
    read_is_last <= read_word == 8'(block_words(read_ctx.bsize) - 9'd1);
  end

  // The residual stage writes this bank in any cycle only while ending is low.
  always_ff @(posedge clk) begin
    ending <= ({1'b0, read_word} + 9'd2 >= block_words(read_ctx.bsize)) | read_ctx.no_scores;
  end

  // Word register
  logic [87:0] word;
  logic word_half;
  logic word_first;
  logic word_last;
  pass_ctx_t beat_ctx;
  logic [8:0] beat;

  // Beat control
  logic push_pending;
  logic release_seen;
  logic hold;
  logic emit;
  logic capture;
  logic issue;
  logic push_empty;

  // The select unit lowers release_last a cycle after it sees a context, so ignore it until then.
  assign release_seen = release_last & ~push_pending & ~ctx_valid;

  assign hold = word_valid & word_half & word_last & ~release_seen;
  assign emit = word_valid & ~hold;
  assign capture = in_flight & (~word_valid | (word_half & emit));
  assign issue = read_ready & ~in_flight & (~word_valid | ~word_half | emit);
  assign push_empty = read_empty_pass & ~word_valid & ~in_flight & release_seen;

  assign res_read[0] = issue & ~read_bank;
  assign res_read[1] = issue & read_bank;
  assign res_address = read_word;
  assign res_release[0] = ((capture & read_is_last) | push_empty) & ~read_bank;
  assign res_release[1] = ((capture & read_is_last) | push_empty) & read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
      read_word <= 8'd0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= issue;
      if ((capture & read_is_last) | push_empty) begin
        read_bank <= ~read_bank;
        read_word <= 8'd0;
      end else if (capture) begin
        read_word <= read_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_half <= 1'b0;
    end else begin
      if (capture) begin
        word_valid <= 1'b1;
        word_half <= 1'b0;
      end else if (emit) begin
        word_valid <= ~word_half;
        word_half <= ~word_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      word <= flight_bank ? res_read_data1 : res_read_data0;
      word_first <= read_word == 8'd0;
      word_last <= read_is_last;
    end
  end

  // The error flag of a block is final once its last word is written.
  always_ff @(posedge clk) begin
    if (capture & (read_word == 8'd0)) begin
      beat_ctx <= read_ctx;
      beat <= 9'd0;
    end else begin
      if (capture & read_is_last) begin
        beat_ctx.err <= read_ctx.err;
      end
      if (emit) begin
        beat <= beat + 9'd1;
      end
    end
  end

  // Context push
  always_ff @(posedge clk) begin
    if (rst) begin
      push_pending <= 1'b0;
      ctx_valid <= 1'b0;
    end else begin
      push_pending <= (emit & word_half & word_last) | push_empty;
      ctx_valid <= push_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (emit & word_half & word_last) begin
      ctx <= beat_ctx;
    end else if (push_empty) begin
      ctx <= read_ctx;
    end
  end

  // Pixel register
  logic [9:0] pixel;
  logic [4:0] beat_x;
  logic [4:0] beat_y;
  logic pixel_valid;
  logic pixel_first;
  logic pixel_last;
  logic [3:0] pixel_bsize;
  logic pixel_kind;
  logic [1:0] pixel_ii_mode;
  logic [4:0] pixel_x;
  logic [4:0] pixel_y;
  logic signed [10:0] pixel_r1 [2];
  logic signed [10:0] pixel_d [2];
  logic [43:0] half_word;

  assign pixel = {beat, 1'b0};
  assign half_word = word_half ? word[87:44] : word[43:0];

  always_comb begin
    case (block_width_log2(beat_ctx.bsize))
      3'd3: begin
        beat_x = {2'b00, pixel[2:0]};
        beat_y = pixel[7:3];
      end
      3'd4: begin
        beat_x = {1'b0, pixel[3:0]};
        beat_y = pixel[8:4];
      end
      default: begin
        beat_x = pixel[4:0];
        beat_y = pixel[9:5];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    pixel_first <= emit & word_first & ~word_half;
    pixel_last <= emit & word_last & word_half;
    pixel_bsize <= beat_ctx.bsize;
    pixel_kind <= beat_ctx.kind;
    pixel_ii_mode <= beat_ctx.ii_mode;
    pixel_x <= beat_x;
    pixel_y <= beat_y;
    for (int lane = 0; lane < 2; lane++) begin
      pixel_r1[lane] <= half_word[22*lane +: 11];
      pixel_d[lane] <= half_word[22*lane + 11 +: 11];
    end
  end

  // Root register
  logic signed [21:0] r1d [2];
  logic signed [21:0] d2 [2];
  logic signed [21:0] r1sq [2];
  logic [10:0] absd [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      r1d[lane] = pixel_r1[lane] * pixel_d[lane];
      d2[lane] = pixel_d[lane] * pixel_d[lane];
      r1sq[lane] = pixel_r1[lane] * pixel_r1[lane];
      absd[lane] = pixel_d[lane][10] ? -pixel_d[lane] : pixel_d[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid <= 1'b0;
    end else begin
      rp_valid <= pixel_valid;
    end
  end

  // The tiles take the core reset through the tree like a beat
  always_ff @(posedge clk) begin
    rp_rst_n <= ~rst;
  end

  always_ff @(posedge clk) begin
    rp_first <= pixel_first;
    rp_last <= pixel_last;
    rp_bsize <= pixel_bsize;
    rp_x <= pixel_x;
    rp_y <= pixel_y;
    rf_kind <= pixel_kind;
    rf_ii_mode <= pixel_ii_mode;
    for (int lane = 0; lane < 2; lane++) begin
      rp_r1d[21*lane +: 21] <= r1d[lane][20:0];
      rp_d2[20*lane +: 20] <= d2[lane][19:0];
      rf_r1sq[20*lane +: 20] <= r1sq[lane][19:0];
      rf_absd[10*lane +: 10] <= absd[lane][9:0];
    end
  end

endmodule
