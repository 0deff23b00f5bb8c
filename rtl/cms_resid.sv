// The residual stage reads a source/prediction bank one word a cycle and writes r1 = S - P1 and
// d = P1 - P0 of its four pixels into the free residual bank of the same index. It may start on a
// bank that the load stage is still writing, and reads only the words written so far. Words past
// those received are written as zero residuals, so a short block reaches the tiles padded. Read
// data is registered straight from the bank, and the residuals are registered before the write.
// The replay stage may read a residual bank behind the words written so far, in even cycles.
module cms_resid import cms_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic phase,

  input  logic [1:0] sp_full,
  input  logic [1:0] sp_open,
  input  logic [8:0] sp_written,
  input  pass_ctx_t sp_ctx0,
  input  pass_ctx_t sp_ctx1,
  output logic [1:0] sp_reading,
  output logic [1:0] sp_read,
  output logic [7:0] sp_address,
  input  logic [119:0] sp_read_data0,
  input  logic [119:0] sp_read_data1,
  output logic [1:0] sp_release,

  input  logic replay_bank,
  input  logic replay_ending,
  output logic [1:0] res_write,
  output logic [7:0] res_address,
  output logic [87:0] res_write_data,
  output logic [1:0] res_full,
  output logic [7:0] res_written0,
  output logic [7:0] res_written1,
  output pass_ctx_t res_ctx0,
  output pass_ctx_t res_ctx1,
  input  logic [1:0] res_release
);

  pass_ctx_t next_ctx;
  logic bank;
  logic active;
  logic [7:0] index;
  logic [7:0] last_index;
  logic start;
  logic start_empty;
  logic start_scored;
  logic zero;
  logic present;
  logic slot;
  logic issue;
  logic issue_last;
  logic [1:0] res_open;

  // Read, read data and write stages
  logic read_valid;
  logic read_zero;
  logic read_bank;
  logic read_last;
  logic data_valid;
  logic data_zero;
  logic data_bank;
  logic data_last;
  logic write_valid;
  logic write_bank;
  logic write_last;

  assign next_ctx = bank ? sp_ctx1 : sp_ctx0;
  assign start = ~active & (sp_full[bank] | sp_open[bank]) & ~res_full[bank] & ~res_open[bank];
  assign start_empty = start & sp_full[bank] & next_ctx.no_scores;
  assign start_scored = start & ~start_empty;

  // Issue slots
  // A write lands three cycles after its read. Reads in even cycles therefore write in odd ones,
  // which the replay stage leaves free. Any cycle is used only when the load stage has closed the
  // bank and the replay stage cannot reach this residual bank within those three cycles.
  assign zero = sp_full[bank] & ({1'b0, index} >= next_ctx.words);
  assign present = sp_full[bank] | ({1'b0, index} < sp_written);
  assign slot = ~phase | (sp_full[bank] & (replay_bank != bank) & ~replay_ending);
  assign issue = active & present & slot;
  assign issue_last = issue & (index == last_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      bank <= 1'b0;
    end else begin
      if (start_scored) begin
        active <= 1'b1;
      end else if (issue_last) begin
        active <= 1'b0;
      end
      if (start_empty | issue_last) begin
        bank <= ~bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index <= 8'd0;
      last_index <= 8'(block_words(next_ctx.bsize) - 9'd1);
    end else if (issue) begin
      index <= index + 8'd1;
    end
  end

  // Source/prediction reads
  assign sp_reading[0] = active & ~bank;
  assign sp_reading[1] = active & bank;
  assign sp_read[0] = issue & ~zero & ~bank;
  assign sp_read[1] = issue & ~zero & bank;
  assign sp_address = index;
  assign sp_release[0] = (start_empty | issue_last) & ~bank;
  assign sp_release[1] = (start_empty | issue_last) & bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
      write_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_zero <= zero;
    read_bank <= bank;
    read_last <= issue_last;
    data_zero <= read_zero;
    data_bank <= read_bank;
    data_last <= read_last;
    write_bank <= data_bank;
    write_last <= data_last;
  end

  // Read data register
  logic data_clk;
  logic [119:0] data;

  cms_clock_gate u_data_gate (
    .clk(clk),
    .enable((read_valid & ~read_zero) | rst),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= read_bank ? sp_read_data1 : sp_read_data0;
  end

  // Residuals
  logic write_clk;
  logic [87:0] residuals;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      residuals[22*i +: 11] = {1'b0, data[30*i +: 10]} - {1'b0, data[30*i + 20 +: 10]};
      residuals[22*i + 11 +: 11] = {1'b0, data[30*i + 20 +: 10]} - {1'b0, data[30*i + 10 +: 10]};
    end
  end

  cms_clock_gate u_write_gate (
    .clk(clk),
    .enable(data_valid | rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    res_write_data <= data_zero ? 88'd0 : residuals;
  end

  // Residual writes
  logic [7:0] write_index;

  assign res_write[0] = write_valid & ~write_bank;
  assign res_write[1] = write_valid & write_bank;
  assign write_index = write_bank ? res_written1 : res_written0;
  assign res_address = write_index;

  // Words written so far into each open residual bank, cleared as the bank closes
  always_ff @(posedge clk) begin
    if (rst) begin
      res_written0 <= 8'd0;
      res_written1 <= 8'd0;
    end else if (write_valid) begin
      if (write_bank) begin
        res_written1 <= write_last ? 8'd0 : res_written1 + 8'd1;
      end else begin
        res_written0 <= write_last ? 8'd0 : res_written0 + 8'd1;
      end
    end
  end

  // Residual banks and their contexts
  // The error flag is final only once the load stage has closed the block, which it has by the
  // time the last word is issued.
  always_ff @(posedge clk) begin
    if (start & ~bank) begin
      res_ctx0 <= next_ctx;
    end else if (issue_last & ~bank) begin
      res_ctx0.err <= next_ctx.err;
    end
  end

  always_ff @(posedge clk) begin
    if (start & bank) begin
      res_ctx1 <= next_ctx;
    end else if (issue_last & bank) begin
      res_ctx1.err <= next_ctx.err;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_open <= 2'b00;
      res_full <= 2'b00;
    end else begin
      res_open[0] <= (res_open[0] & ~(write_valid & write_last & ~write_bank)) | (start_scored & ~bank);
      res_open[1] <= (res_open[1] & ~(write_valid & write_last & write_bank)) | (start_scored & bank);
      res_full[0] <= (res_full[0] & ~res_release[0]) | (start_empty & ~bank) | (write_valid & write_last & ~write_bank);
      res_full[1] <= (res_full[1] & ~res_release[1]) | (start_empty & bank) | (write_valid & write_last & write_bank);
    end
  end

endmodule
