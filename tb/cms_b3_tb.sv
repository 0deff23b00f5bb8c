// Replay cycles lost to a block of an illegal size, against recorded figures
module cms_b3_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 1.29;
  localparam int CASES = 24;
  localparam int COMMANDS_MAX = 4096;
  localparam int RECORDS_MAX = 128;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int STALL_LIMIT = 5000;
  localparam int CASE_LIMIT = 20000;
  localparam real CASE_RESET_NS = 20.0;
  localparam real SHORT_RESET_NS = 0.5;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd3;
  localparam logic [3:0] OP_END = 4'd4;
  localparam logic [3:0] OP_STALL = 4'd5;
  localparam logic [3:0] OP_DRAIN = 4'd6;
  localparam logic [3:0] OP_RESET = 4'd7;
  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_ERRORS = 4'd4;
  localparam logic [27:0] ID_CONSTANT = {16'h434D, 8'h01, 4'h0};

  // Timed cases, with res_ready high and a beat offered in every cycle outside the idle stretches
  //   a  8x8, 8x8, illegal, 8x8, 32x32
  //   b  32x32, illegal, 32x32
  //   c  8x8, 8x8, illegal, 32x32
  // An illegal block that reaches an idle unit costs nothing, because both of its banks are
  // free. Case c shows the wait of about 36 cycles that the specification gives for a replay
  // that has gone idle (section Sharing a bank). The replay leaves a pass with no scores only
  // with its word register empty, so it starts the 32x32 pass from idle and waits for 16
  // words, which the residual stage writes one in two cycles while it follows the load stage
  // through the source bank.
  // Cases f, g, h, j, p and q put single illegal blocks first after the core reset, after short
  // and cut blocks, between passes of either bank, where the source bank of the pass before is
  // still full, while the residual stage pads the block before, and where the residual stage
  // has already written the block before.
  // The other cases check records only. Cases d, e and i have two or three illegal blocks in a
  // row, which cost the replay about 40 cycles even with the fix of release 1.2.1, because a
  // bank pair holds one appended context with no scores at a time. Case r has beats without
  // ld_sop after short blocks, cases w and x put a short core reset at each cycle around an
  // illegal block, and the rest stall the result port.
  string case_names [CASES] = '{"a", "b", "c", "d", "e", "f", "g", "h", "i", "j", "k", "l",
                                "m", "n", "o", "p", "q", "r", "s", "t", "u", "v", "w", "x"};
  bit case_timed [CASES] = '{1, 1, 1, 0, 0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0};
  string cases = "tests/cases/b3";
  int expected_lost [CASES];
  bit expected_given [CASES];

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [22:0] scan_out;
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [119:0] ld_data = 120'd0;
  logic ld_sop = 1'b0;
  logic ld_eop = 1'b0;
  logic [3:0] ld_bsize = 4'd0;
  logic ld_kind = 1'b0;
  logic [1:0] ld_ii_mode = 2'd0;
  logic ld_dist_order = 1'b0;
  logic [7:0] ld_tag = 8'd0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [7:0] res_tag;
  logic [3:0] res_bsize;
  logic res_kind;
  logic res_err;
  logic res_wedge_valid;
  logic [3:0] res_wedge_index;
  logic res_wedge_sign;
  logic [33:0] res_wedge_sse;
  logic res_mask_sign;
  logic [33:0] res_mask_sse;
  logic [135:0] res_dist_sse;
  logic [33:0] res_avg_sse;
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_write = 1'b0;
  logic [3:0] cfg_addr = 4'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic [31:0] cfg_rdata;

  cms_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in(23'd0),
    .scan_out(scan_out),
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
    .res_valid(res_valid),
    .res_ready(res_ready),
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
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  // Vectors of the running case
  logic [159:0] commands [COMMANDS_MAX];
  logic [259:0] records [RECORDS_MAX];
  logic [31:0] meta [3];
  int command_count = 0;
  int record_count = 0;
  logic [2:0] errors_expected = 3'd0;

  // Bench state
  int errors = 0;
  int lanes = 2;
  longint core_cycle = 0;
  longint last_progress_cycle = 0;
  bit armed = 1'b0;
  bit in_case = 1'b0;
  string case_name = "";

  // Scoreboard
  int pending [$];
  int records_taken = 0;
  int records_dropped = 0;
  bit timing = 1'b0;
  longint first_record_cycle = 0;
  longint last_record_cycle = 0;
  longint later_pixels = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %0.2f ns, core cycle %0d, case %s: %s", $realtime, core_cycle, case_name, message);
  endtask

  // Clocks
  initial forever #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_PERIOD_NS / 2);
    end
  end

  always @(posedge clk) core_cycle++;

  // Record fields, from the low end of the record word
  localparam int FIELDS = 12;
  localparam int FIELD_LSB [FIELDS] = '{0, 34, 170, 204, 205, 239, 240, 244, 245, 246, 247, 251};
  localparam int FIELD_WIDTH [FIELDS] = '{34, 136, 34, 1, 34, 1, 4, 1, 1, 1, 4, 8};
  string field_names [FIELDS] = '{"avg_sse", "dist_sse", "mask_sse", "mask_sign", "wedge_sse",
                                  "wedge_sign", "wedge_index", "wedge_valid", "err", "kind",
                                  "bsize", "tag"};

  function automatic logic [258:0] port_record();
    return {res_tag, res_bsize, res_kind, res_err, res_wedge_valid, res_wedge_index,
            res_wedge_sign, res_wedge_sse, res_mask_sign, res_mask_sse, res_dist_sse, res_avg_sse};
  endfunction

  function automatic int block_words(input logic [3:0] bsize);
    case (bsize)
      4'd0: return 16;
      4'd1, 4'd2: return 32;
      4'd3, 4'd7, 4'd8: return 64;
      4'd4, 4'd5: return 128;
      4'd6: return 256;
      default: return 0;
    endcase
  endfunction

  task automatic compare_record(input int index, input logic [258:0] seen);
    logic [258:0] expected;
    logic [135:0] got;
    logic [135:0] want;
    expected = records[index][258:0];
    if (seen === expected) return;
    for (int f = 0; f < FIELDS; f++) begin
      got = '0;
      want = '0;
      for (int b = 0; b < FIELD_WIDTH[f]; b++) begin
        got[b] = seen[FIELD_LSB[f] + b];
        want[b] = expected[FIELD_LSB[f] + b];
      end
      if (got !== want) begin
        fail($sformatf("record %0d (tag %h): %s is %0h, expected %0h", index, expected[258:251],
                       field_names[f], got, want));
      end
    end
  endtask

  // The span starts at the first scored record. An illegal size has no replay beats, so its
  // record adds no pixels.
  task automatic take_record();
    int index;
    int words;
    if (pending.size() == 0) begin
      fail($sformatf("record with tag %h and no block outstanding", res_tag));
      return;
    end
    index = pending.pop_front();
    if (records[index][259]) fail($sformatf("record %0d (tag %h) outlived a core reset", index, res_tag));
    compare_record(index, port_record());
    words = block_words(records[index][250:247]);
    if (timing) later_pixels += 4 * words;
    else if (words != 0) begin
      timing = 1'b1;
      first_record_cycle = core_cycle;
    end
    last_record_cycle = core_cycle;
    records_taken++;
    last_progress_cycle = core_cycle;
  endtask

  // Result port stalls, from a command of the case
  longint stall_end = 0;
  bit stall_random = 1'b0;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    if (core_cycle >= stall_end) res_ready = 1'b1;
    else if (stall_random) res_ready = next_random() % 3 == 0;
    else res_ready = 1'b0;
  end

  // Port checks, an eighth of a period after the falling edge
  always begin
    @(negedge clk);
    #(PERIOD_NS / 8);
    if (armed && rst_n) begin
      if ($isunknown({ld_ready, res_valid})) fail("ld_ready or res_valid unknown");
      if (res_valid && res_ready) take_record();
    end
  end

  // Watchdog
  initial begin
    wait (armed);
    forever begin
      @(posedge clk);
      if (in_case && core_cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("watchdog: no beat or record for %0d cycles", STALL_LIMIT));
        $error("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  initial begin
    #(PERIOD_NS * CASE_LIMIT * (CASES + 1));
    fail("watchdog: run too long");
    $error("BENCH FAIL: watchdog");
    $finish;
  end

  // Register access, started at a falling edge of reg_clk
  task automatic register_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    value = 32'd0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!cfg_ack && waited < REGISTER_TIMEOUT);
    if (cfg_ack) value = cfg_rdata;
    else fail($sformatf("no cfg_ack for address %0d", address));
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    @(negedge reg_clk);
  endtask

  // Load port, driven at the falling edge of clk
  task automatic idle_load();
    ld_valid = 1'b0;
    ld_sop = 1'b0;
    ld_eop = 1'b0;
  endtask

  task automatic send_beat(input logic [159:0] word, input int block);
    ld_valid = 1'b1;
    ld_sop = word[147];
    ld_eop = word[146];
    ld_bsize = word[145:142];
    ld_kind = word[141];
    ld_ii_mode = word[140:139];
    ld_dist_order = word[138];
    ld_tag = word[137:130];
    ld_data = word[119:0];
    while (!ld_ready) @(negedge clk);
    @(negedge clk);
    if (word[147]) pending.push_back(block);
    last_progress_cycle = core_cycle;
  endtask

  // Beats go out back to back, so the port sees a beat offered in every cycle. A stall runs
  // beside the beats that follow it.
  task automatic play_case();
    int block;
    int waited;
    block = -1;
    for (int i = 0; i < command_count; i++) begin
      case (commands[i][159:156])
        OP_BEAT: begin
          if (commands[i][147]) block++;
          if (block < 0) fail($sformatf("command %0d: a beat before the first ld_sop", i));
          send_beat(commands[i], block);
        end
        OP_IDLE: begin
          idle_load();
          repeat (int'(commands[i][31:0])) @(negedge clk);
          last_progress_cycle = core_cycle;
        end
        OP_STALL: begin
          stall_random = commands[i][32];
          stall_end = core_cycle + longint'(commands[i][31:0]);
        end
        OP_DRAIN: begin
          idle_load();
          waited = 0;
          while (pending.size() != 0 && waited < CASE_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          if (pending.size() != 0) fail($sformatf("command %0d: %0d records still out", i, pending.size()));
        end

        // A pulse of half a period gives the shortest core reset, two or three cycles. The
        // records of the blocks since the last drain go with it.
        OP_RESET: begin
          idle_load();
          repeat (int'(commands[i][31:0])) @(negedge clk);
          core_reset_pulse(SHORT_RESET_NS);
          foreach (pending[p]) begin
            if (!records[pending[p]][259]) fail($sformatf("record %0d lost in a core reset", pending[p]));
          end
          records_dropped += pending.size();
          pending.delete();
          last_progress_cycle = core_cycle;
        end
        OP_END: break;
        default: fail($sformatf("command %0d: op %0d is not played by this bench", i, commands[i][159:156]));
      endcase
    end
    idle_load();
    if (block + 1 != record_count) fail($sformatf("%0d blocks sent for %0d records", block + 1, record_count));
  endtask

  task automatic load_case(input string name, input bit timed);
    string path;
    bit scored;
    for (int i = 0; i < 3; i++) meta[i] = 32'hFFFF_FFFF;
    path = {cases, "/", name, "_meta.hex"};
    $readmemh(path, meta);
    if (meta[0] == 32'hFFFF_FFFF || meta[0] > COMMANDS_MAX || meta[1] > RECORDS_MAX || meta[1] < 2) begin
      $error("BENCH FAIL: case %s missing, too large or with fewer than two records", name);
      $finish;
    end
    command_count = int'(meta[0]);
    record_count = int'(meta[1]);
    errors_expected = meta[2][2:0];
    for (int i = 0; i < RECORDS_MAX; i++) records[i] = 'x;
    path = {cases, "/", name, "_cmd.hex"};
    $readmemh(path, commands);
    path = {cases, "/", name, "_rec.hex"};
    $readmemh(path, records);
    if ($isunknown(records[record_count - 1])) begin
      $error("BENCH FAIL: case %s has fewer records than its meta file gives", name);
      $finish;
    end

    // A timed case needs a scored pass to start its span, and a beat in every cycle
    if (!timed) return;
    scored = 1'b0;
    for (int i = 0; i < record_count; i++) scored |= block_words(records[i][250:247]) != 0;
    for (int i = 0; i < command_count; i++) begin
      if (commands[i][159:156] inside {OP_STALL, OP_DRAIN, OP_RESET}) scored = 1'b0;
    end
    if (!scored) begin
      $error("BENCH FAIL: case %s has no scored pass to time, or a stall, drain or reset", name);
      $finish;
    end
  endtask

  task automatic core_reset_pulse(input real width_ns);
    @(posedge clk);
    #(0.23 * PERIOD_NS);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic run_case(input int k);
    logic [31:0] value;
    longint lost;
    int waited;
    case_name = case_names[k];
    load_case(case_name, case_timed[k]);

    // A core reset puts the bank pointers and phase where a run of this case alone has them
    core_reset_pulse(CASE_RESET_NS);
    pending.delete();
    records_taken = 0;
    records_dropped = 0;
    timing = 1'b0;
    later_pixels = 0;
    stall_end = 0;
    last_progress_cycle = core_cycle;
    in_case = 1'b1;
    play_case();

    waited = 0;
    while (records_taken + records_dropped < record_count && waited < CASE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    in_case = 1'b0;
    if (records_taken + records_dropped != record_count) begin
      fail($sformatf("%0d of %0d records taken, %0d dropped", records_taken, record_count, records_dropped));
      return;
    end

    // Errors reach the register side through a status exchange
    repeat (40) @(negedge reg_clk);
    register_access(1'b0, ADDR_ERRORS, 32'd0, value);
    if (value !== {29'd0, errors_expected}) fail($sformatf("ERRORS reads %h, expected %h", value, errors_expected));
    register_access(1'b1, ADDR_ERRORS, 32'h7, value);
    if (!case_timed[k]) begin
      $display("case %s: %0d records, %0d dropped in core resets", case_name, records_taken, records_dropped);
      return;
    end

    lost = last_record_cycle - first_record_cycle - later_pixels / longint'(lanes);
    $display("FIGURE b3_lost_cycles_%s %0d", case_name, lost);
    if (!expected_given[k]) fail($sformatf("no +expect_%s given", case_name));
    else if (lost != longint'(expected_lost[k])) begin
      fail($sformatf("the replay lost %0d cycles, expected %0d", lost, expected_lost[k]));
    end
  endtask

  // Main sequence
  initial begin
    logic [31:0] value;
    void'($value$plusargs("cases=%s", cases));
    for (int k = 0; k < CASES; k++) begin
      expected_given[k] = $value$plusargs({"expect_", case_names[k], "=%d"}, expected_lost[k]);
    end
    idle_load();

    repeat (6) @(negedge reg_clk);
    @(posedge clk);
    #(0.23 * PERIOD_NS);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #(0.23 * PERIOD_NS);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    armed = 1'b1;

    register_access(1'b0, ADDR_ID, 32'd0, value);
    lanes = int'(value[3:0]);
    if (value[31:4] != ID_CONSTANT || (lanes != 1 && lanes != 2)) begin
      fail($sformatf("ID reads %h", value));
      lanes = 2;
    end

    for (int k = 0; k < CASES; k++) run_case(k);

    case_name = "";
    if (errors != 0) begin
      $error("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
