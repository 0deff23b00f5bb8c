// The residual stage reads a full source/prediction bank one word a cycle and writes r1 = S - P1 and
// d = P1 - P0 of its four pixels into the free residual bank of the same index. Words past those
// received are written as zero residuals, so a short block reaches the tiles padded. Read data is
// registered straight from the bank, the residuals are registered before the write, and the
// residual bank is handed on with the pass context once its last word is written.
module cms_resid import cms_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] sp_full,
  input  pass_ctx_t sp_ctx0,
  input  pass_ctx_t sp_ctx1,
  output logic [1:0] sp_read,
  output logic [7:0] sp_address,
  input  logic [119:0] sp_read_data0,
  input  logic [119:0] sp_read_data1,
  output logic [1:0] sp_release,

  output logic [1:0] res_write,
  output logic [7:0] res_address,
  output logic [87:0] res_write_data,
  output logic [1:0] res_full,
  output pass_ctx_t res_ctx0,
  output pass_ctx_t res_ctx1,
  input  logic [1:0] res_release
);

  pass_ctx_t next_ctx;
  logic bank;
  logic active;
  logic [7:0] index;
  logic [7:0] last_index;
  logic [8:0] words;
  logic start;
  logic start_empty;
  logic start_scored;
  logic issue_last;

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
  logic [7:0] write_index;

  // A bank still being written from the pass before last must not be taken again.
  logic bank_writing;

  assign next_ctx = bank ? sp_ctx1 : sp_ctx0;
  assign bank_writing = (read_valid & (read_bank == bank))
                      | (data_valid & (data_bank == bank))
                      | (write_valid & (write_bank == bank));
  assign start = ~active & sp_full[bank] & ~res_full[bank] & ~bank_writing;
  assign start_empty = start & next_ctx.no_scores;
  assign start_scored = start & ~next_ctx.no_scores;
  assign issue_last = active & (index == last_index);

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
      words <= next_ctx.words;
    end else if (active) begin
      index <= index + 8'd1;
    end
  end

  // Source/prediction reads
  logic zero;

  assign zero = {1'b0, index} >= words;
  assign sp_read[0] = active & ~zero & ~bank;
  assign sp_read[1] = active & ~zero & bank;
  assign sp_address = index;
  assign sp_release[0] = (start_empty | issue_last) & ~bank;
  assign sp_release[1] = (start_empty | issue_last) & bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= active;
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
  assign res_write[0] = write_valid & ~write_bank;
  assign res_write[1] = write_valid & write_bank;
  assign res_address = write_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 8'd0;
    end else if (write_valid) begin
      write_index <= write_last ? 8'd0 : write_index + 8'd1;
    end
  end

  // Residual banks and their contexts
  always_ff @(posedge clk) begin
    if (start & ~bank) begin
      res_ctx0 <= next_ctx;
    end
    if (start & bank) begin
      res_ctx1 <= next_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_full <= 2'b00;
    end else begin
      res_full[0] <= (res_full[0] & ~res_release[0]) | (start_empty & ~bank) | (write_valid & write_last & ~write_bank);
      res_full[1] <= (res_full[1] & ~res_release[1]) | (start_empty & bank) | (write_valid & write_last & write_bank);
    end
  end

endmodule
