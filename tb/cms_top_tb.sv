// Testbench of the whole unit against the model's records
module cms_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COMMANDS_MAX = 16384;
  localparam int RECORDS_MAX = 2048;
  localparam int REGISTER_TIMEOUT = 400;
  localparam realtime STATUS_LAG_NS = 100.0;
  localparam real LONG_RESET_NS = 100.0;
  localparam int READY_EDGES = 8;
  localparam int BACKED_UP_CYCLES = 1100;
  localparam int SHARED_RESET_BEATS [2] = '{100, 160};
  localparam real SHARED_RESET_NS [2] = '{5.0, 120.0};

  // Command words
  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_WAIT_CONFIG = 4'd2;
  localparam logic [3:0] OP_IDLE = 4'd3;
  localparam logic [3:0] OP_END = 4'd4;

  // Register map
  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CTRL = 4'd1;
  localparam logic [3:0] ADDR_WEDGE_EN = 4'd2;
  localparam logic [3:0] ADDR_STATUS = 4'd3;
  localparam logic [3:0] ADDR_ERRORS = 4'd4;
  localparam logic [27:0] ID_CONSTANT = {16'h434D, 8'h01, 4'h0};
  localparam logic [15:0] WEDGE_EN_DEFAULT = 16'hFFFF;
  localparam int CFG_PENDING = 16;
  localparam int CORE_RESET = 17;
  localparam logic [2:0] ERR_FRAMING = 3'b001;

  // Pixel lanes, as the ID register reports them
  int lanes = 2;

  // Run options
  real period_ns = 1.0;
  real reg_period_ns = 4.0;
  real reg_phase_ns = 1.29;
  string test = "workload";
  string scenario = "";
  string cases = "tests/cases/top";
  int seed = 1;
  int errors_max = 20;

  // Pins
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
  logic res_ready = 1'b0;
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

  // Stream and expected records
  logic [159:0] commands [COMMANDS_MAX];
  logic [259:0] records [RECORDS_MAX];
  logic [31:0] meta [3];
  int command_count = 0;
  int record_count = 0;
  logic [2:0] errors_expected = 3'd0;
  int block_of_command [COMMANDS_MAX];
  int block_first [RECORDS_MAX];
  int block_last [RECORDS_MAX];
  logic [15:0] block_wedge_en [RECORDS_MAX];

  // Bench state
  int errors = 0;
  longint core_cycle = 0;
  bit armed = 1'b0;
  logic [31:0] random_state = 32'h1;

  // Reset tracking, edges counted since the last fall and rise of each reset input
  int core_fall_edges = 0;
  int core_rise_edges = 1000;
  int reg_fall_edges = 0;
  int reg_rise_edges = 1000;
  int core_resets = 0;
  int resets_with_ready = 0;
  int resets_with_record = 0;
  int reg_resets = 0;
  int ack_fall_edges = 1000;
  int ack_reg_resets = 0;
  bit core_clear_due = 1'b1;
  bit skip_to_sop = 1'b0;
  realtime core_fall_time = 0.0;
  real core_reset_ns = 0.0;

  // Scoreboard
  int pending [$];
  realtime record_times [$];
  int records_taken = 0;
  int records_since_core_reset = 0;
  int records_dropped = 0;
  longint first_record_cycle = 0;
  longint last_record_cycle = 0;
  int timed_records = 0;
  longint timed_pixels = 0;
  bit timing_valid = 1'b1;
  logic [258:0] offered_record = 259'd0;
  bit offered = 1'b0;
  int offered_epoch = 0;
  longint last_progress_cycle = 0;

  // Load driver state
  int sops_accepted = 0;
  int block_in_port = -1;
  int beats_into_block = 0;
  bit in_block = 1'b0;
  bit hold_new_blocks = 1'b0;
  logic [15:0] stream_wedge_en = WEDGE_EN_DEFAULT;
  logic [15:0] register_wedge_en = WEDGE_EN_DEFAULT;
  bit stream_done = 1'b0;

  // Result port stalls: 0 always ready, 1 random, 2 long stretches, 3 held low
  int stall_mode = 0;
  bit ld_ready_fell_in_stall = 1'b0;
  int long_stall_cycles = 0;

  // Register port
  bit reg_port_busy = 1'b0;
  bit req_at_edge = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %0.2f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (reg_fall_edges < 20 || core_fall_edges < 20) begin
      $display("  edges since the last fall and rise: rst_n %0d %0d, reg_rst_n %0d %0d", core_fall_edges,
               core_rise_edges, reg_fall_edges, reg_rise_edges);
    end
    if (errors >= errors_max) begin
      $error("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    reg_period_ns = 4.0 * period_ns;
    reg_phase_ns = 1.29 * period_ns;
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    #(1.29 * period_ns);
    forever begin
      reg_clk = ~reg_clk;
      #(reg_period_ns / 2);
    end
  end

  always @(posedge clk) begin
    core_cycle++;
    if (core_fall_edges < 1000) core_fall_edges++;
    if (core_rise_edges < 1000) core_rise_edges++;
  end

  always @(posedge reg_clk) begin
    if (reg_fall_edges < 1000) reg_fall_edges++;
    if (reg_rise_edges < 1000) reg_rise_edges++;
    req_at_edge = cfg_req;
  end

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_fall_time = $realtime;
    core_resets++;
    if (armed && ld_ready) resets_with_ready++;
    if (armed && res_valid) resets_with_record++;
    core_clear_due = 1'b1;
    skip_to_sop = 1'b1;
    timing_valid = 1'b0;
  end

  always @(posedge rst_n) begin
    core_rise_edges = 0;
    core_reset_ns = $realtime - core_fall_time;
  end

  always @(negedge reg_rst_n) begin
    reg_fall_edges = 0;
    reg_resets++;
  end

  always @(posedge reg_rst_n) reg_rise_edges = 0;

  // Reset inputs fall well clear of an edge, so the internal reset asserts at the second edge
  // and releases at the fourth edge after the input rises. A port must be closed from the third
  // edge after the fall up to that release.
  function automatic bit core_closed();
    return core_fall_edges >= 2 && (!rst_n || core_rise_edges <= 3);
  endfunction

  function automatic bit reg_closed();
    return reg_fall_edges >= 2 && (!reg_rst_n || reg_rise_edges <= 3);
  endfunction

  // A beat taken at the next edge may be dropped by a core reset
  function automatic bit core_lossy();
    return !rst_n || core_fall_edges <= 1 || core_rise_edges <= 3;
  endfunction

  // Outputs change only right after a rising edge of their own clock
  function automatic bit near_rise(input realtime now, input real first, input real period);
    real phase;
    phase = now - first - period * $floor((now - first) / period);
    return phase < 0.05 * period_ns || phase > period - 0.001;
  endfunction

  wire [260:0] core_outputs = {ld_ready, res_valid, res_tag, res_bsize, res_kind, res_err,
                               res_wedge_valid, res_wedge_index, res_wedge_sign, res_wedge_sse,
                               res_mask_sign, res_mask_sse, res_dist_sse, res_avg_sse};
  wire [32:0] reg_outputs = {cfg_ack, cfg_rdata};

  always @(core_outputs) begin
    if (armed && !near_rise($realtime, period_ns / 2, period_ns)) begin
      fail($sformatf("core port output changed %0.3f ns away from a clk rising edge",
                     $realtime - period_ns / 2 - period_ns * $floor(($realtime - period_ns / 2) / period_ns)));
    end
  end

  always @(reg_outputs) begin
    if (armed && !near_rise($realtime, reg_phase_ns, reg_period_ns)) begin
      fail("register port output changed away from a reg_clk rising edge");
    end
  end

  // Record field table, from the low end of the record word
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

  task automatic take_record();
    logic [258:0] seen;
    int index;
    seen = port_record();
    if (pending.size() == 0) begin
      fail($sformatf("record with tag %h and no block outstanding", res_tag));
      return;
    end
    index = pending.pop_front();
    compare_record(index, seen);
    records_taken++;
    records_since_core_reset++;
    record_times.push_back($realtime);
    last_progress_cycle = core_cycle;
    if (timing_valid) begin
      if (timed_records == 0) first_record_cycle = core_cycle;
      else timed_pixels += 4 * block_words(records[index][250:247]);
      last_record_cycle = core_cycle;
      timed_records++;
    end
  endtask

  // Core port checks, an eighth of a period after the falling edge
  task automatic core_sample();
    if (core_clear_due && core_fall_edges >= 2) begin
      records_dropped += pending.size();
      pending.delete();
      record_times.delete();
      records_since_core_reset = 0;
      core_clear_due = 1'b0;
      offered = 1'b0;
    end
    if (!armed) return;

    if ($isunknown({ld_ready, res_valid})) fail("ld_ready or res_valid unknown after reset");
    if (core_closed() && ld_ready) fail("ld_ready high while the core reset is in effect");
    if (core_closed() && res_valid) fail("res_valid high while the core reset is in effect");

    // After a long core reset the configuration is already waiting at the release, so ld_ready
    // rises within two cycles of it
    if (core_reset_ns >= LONG_RESET_NS && core_rise_edges == READY_EDGES && !ld_ready) begin
      fail($sformatf("ld_ready still low %0d cycles after a %0.1f ns core reset ended", READY_EDGES, core_reset_ns));
    end

    if (offered && core_resets == offered_epoch && rst_n && core_fall_edges > 4) begin
      if (!res_valid) fail("res_valid fell before the record was taken");
      else if (port_record() !== offered_record) fail("record changed before it was taken");
    end
    offered = 1'b0;

    if (res_valid && res_ready) take_record();
    else if (res_valid) begin
      offered = 1'b1;
      offered_record = port_record();
      offered_epoch = core_resets;
    end

    if (stall_mode == 2 && long_stall_cycles > 200 && !ld_ready && ld_valid) ld_ready_fell_in_stall = 1'b1;
  endtask

  always begin
    @(negedge clk);
    #(period_ns / 8);
    core_sample();
  end

  // Register port checks
  always begin
    @(negedge reg_clk);
    #(period_ns / 8);
    if (armed) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack unknown after reset");
      if (reg_closed() && cfg_ack) fail("cfg_ack high while the register port reset is in effect");
      if (cfg_ack && !req_at_edge) fail("cfg_ack with no request");
    end
  end

  // Result port stalls
  always begin
    @(negedge clk);
    case (stall_mode)
      0: res_ready = 1'b1;
      1: res_ready = next_random() % 4 != 0;
      2: begin
        if (long_stall_cycles > 0) begin
          long_stall_cycles--;
          res_ready = 1'b0;
        end else if (next_random() % 256 == 0) begin
          long_stall_cycles = 300 + int'(next_random() % 1500);
          res_ready = 1'b0;
        end else begin
          res_ready = next_random() % 8 != 0;
        end
      end
      default: res_ready = 1'b0;
    endcase
  end

  // Register access, started at a falling edge of reg_clk
  task automatic register_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output realtime request_time,
                                 output realtime ack_time);
    int waited;
    while (reg_port_busy) @(negedge reg_clk);
    reg_port_busy = 1'b1;
    if (!near_rise($realtime, reg_phase_ns + reg_period_ns / 2, reg_period_ns)) @(negedge reg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : next_random();
    request_time = $realtime;
    waited = 0;
    value = 32'd0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!cfg_ack && waited < REGISTER_TIMEOUT);
    ack_time = $realtime;
    ack_fall_edges = reg_fall_edges;
    ack_reg_resets = reg_resets;
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack for %s of address %0d", write ? "write" : "read", address));
    end else begin
      value = cfg_rdata;
      if (write && cfg_rdata != 32'd0) fail("cfg_rdata not 0 with the acknowledge of a write");
    end
    cfg_req = 1'b0;
    cfg_write = next_random() % 2 == 0;
    cfg_addr = 4'(next_random());
    cfg_wdata = next_random();
    @(negedge reg_clk);
    reg_port_busy = 1'b0;
  endtask

  task automatic register_write(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] value;
    realtime request_time;
    realtime ack_time;
    register_access(1'b1, address, data, value, request_time, ack_time);
    if (address == ADDR_WEDGE_EN) register_wedge_en = data[15:0];
  endtask

  task automatic register_read(input logic [3:0] address, output logic [31:0] value);
    realtime request_time;
    realtime ack_time;
    register_access(1'b0, address, 32'd0, value, request_time, ack_time);
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s: address %0d reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic int count_at(input realtime moment);
    int count;
    count = 0;
    foreach (record_times[i]) if (record_times[i] <= moment) count++;
    return count;
  endfunction

  // STATUS may lag the records by one exchange between the domains
  task automatic check_status(input string what, input bit expect_settled);
    logic [31:0] value;
    realtime request_time;
    realtime ack_time;
    int low;
    int high;
    register_access(1'b0, ADDR_STATUS, 32'd0, value, request_time, ack_time);
    low = count_at(request_time - STATUS_LAG_NS);
    high = count_at(ack_time);
    if (value[15:0] < 16'(low) || value[15:0] > 16'(high)) begin
      fail($sformatf("%s: STATUS counts %0d records, expected %0d to %0d", what, value[15:0], low, high));
    end
    if (value[31:18] != 14'd0) fail($sformatf("%s: STATUS reserved bits set (%h)", what, value));
    if (value[CORE_RESET] !== 1'b0) fail($sformatf("%s: STATUS.CORE_RESET set out of reset", what));
    if (expect_settled && value[CFG_PENDING] !== 1'b0) fail($sformatf("%s: STATUS.CFG_PENDING still set", what));
  endtask

  task automatic wait_config();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      register_read(ADDR_STATUS, value);
      polls++;
    end while (value[CFG_PENDING] && polls < 100);
    if (value[CFG_PENDING]) fail("STATUS.CFG_PENDING stayed set");
  endtask

  task automatic settle_registers(input int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  // Load port drive, at the falling edge of clk
  task automatic idle_load();
    ld_valid = 1'b0;
    ld_data = {next_random(), next_random(), next_random(), 24'(next_random())};
    ld_sop = next_random() % 2 == 0;
    ld_eop = next_random() % 2 == 0;
    ld_bsize = 4'(next_random());
    ld_tag = 8'(next_random());
  endtask

  task automatic present_beat(input logic [159:0] word);
    ld_valid = 1'b1;
    ld_sop = word[147];
    ld_eop = word[146];
    ld_bsize = word[145:142];
    ld_kind = word[141];
    ld_ii_mode = word[140:139];
    ld_dist_order = word[138];
    ld_tag = word[137:130];
    ld_data = word[119:0];
  endtask

  task automatic send_beat(input logic [159:0] word, input int block);
    int gap;
    bit sop;
    bit lost;
    gap = int'(word[155:148]);
    sop = word[147];
    if (!sop && skip_to_sop) return;
    if (gap != 0) begin
      idle_load();
      repeat (gap) @(negedge clk);
    end
    present_beat(word);
    forever begin
      if (!sop && skip_to_sop) begin
        idle_load();
        return;
      end

      // A block start waiting for ld_ready is withdrawn while new blocks are held
      if (sop && hold_new_blocks) begin
        idle_load();
        while (hold_new_blocks) @(negedge clk);
        present_beat(word);
      end
      if (ld_ready) begin
        lost = core_lossy();
        @(negedge clk);
        last_progress_cycle = core_cycle;
        if (sop && !lost) begin
          pending.push_back(block);
          sops_accepted++;
          block_in_port = block;
          skip_to_sop = 1'b0;
          in_block = 1'b1;
          beats_into_block = 0;
        end
        if (lost) skip_to_sop = 1'b1;
        beats_into_block++;
        break;
      end
      @(negedge clk);
    end
    idle_load();
  endtask

  task automatic play(input int first, input int last);
    logic [159:0] word;
    for (int i = first; i <= last; i++) begin
      word = commands[i];
      case (word[159:156])
        OP_BEAT: begin
          send_beat(word, block_of_command[i]);
          if (i + 1 > last || commands[i + 1][159:156] != OP_BEAT || commands[i + 1][147]) in_block = 1'b0;
        end
        OP_WRITE: begin
          register_write(word[131:128], word[31:0]);
          if (word[131:128] == ADDR_WEDGE_EN) stream_wedge_en = word[15:0];
        end
        OP_WAIT_CONFIG: wait_config();
        OP_IDLE: repeat (int'(word[31:0])) @(negedge clk);
        OP_END: break;
        default: fail($sformatf("command %0d: unknown op %0d", i, word[159:156]));
      endcase
    end
  endtask

  task automatic play_stream();
    play(0, command_count - 1);
    stream_done = 1'b1;
  endtask

  // Sends block k again, with the WEDGE_EN it was scored with
  task automatic replay_block(input int block);
    if (register_wedge_en != block_wedge_en[block]) begin
      register_write(ADDR_WEDGE_EN, {16'd0, block_wedge_en[block]});
      wait_config();
    end
    for (int i = block_first[block]; i <= block_last[block]; i++) send_beat(commands[i], block);
    in_block = 1'b0;
  endtask

  task automatic wait_records(input int limit);
    int waited;
    waited = 0;
    while (pending.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (pending.size() != 0) fail($sformatf("%0d records still outstanding", pending.size()));
  endtask

  task automatic stray_beat();
    ld_valid = 1'b1;
    ld_sop = 1'b0;
    ld_eop = 1'b0;
    while (!ld_ready) @(negedge clk);
    @(negedge clk);
    idle_load();
  endtask

  // Reset pulses start a quarter period after a rising edge of their own clock
  task automatic core_reset_pulse(input real width_ns);
    @(posedge clk);
    #(0.23 * period_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input real width_ns);
    @(posedge reg_clk);
    #(0.23 * period_ns);
    reg_rst_n = 1'b0;
    #(width_ns);
    reg_rst_n = 1'b1;
  endtask

  // Stream loading
  task automatic load_scenario(input string name);
    string path;
    logic [15:0] wedge_en;
    int block;
    for (int i = 0; i < 3; i++) meta[i] = 32'hFFFF_FFFF;
    path = {cases, "/", name, "_meta.hex"};
    $readmemh(path, meta);
    if (meta[0] == 32'hFFFF_FFFF || meta[0] > COMMANDS_MAX || meta[1] > RECORDS_MAX) begin
      $error("BENCH FAIL: scenario %s missing or too large", name);
      $finish;
    end
    command_count = int'(meta[0]);
    record_count = int'(meta[1]);
    errors_expected = meta[2][2:0];
    path = {cases, "/", name, "_cmd.hex"};
    $readmemh(path, commands);
    path = {cases, "/", name, "_rec.hex"};
    $readmemh(path, records);

    wedge_en = WEDGE_EN_DEFAULT;
    block = -1;
    for (int i = 0; i < command_count; i++) begin
      if (commands[i][159:156] == OP_WRITE && commands[i][131:128] == ADDR_WEDGE_EN) wedge_en = commands[i][15:0];
      if (commands[i][159:156] == OP_BEAT && commands[i][147]) begin
        block++;
        block_first[block] = i;
        block_wedge_en[block] = wedge_en;
      end
      if (commands[i][159:156] == OP_BEAT && block >= 0) begin
        if (block_first[block] == i || commands[i - 1][159:156] == OP_BEAT) block_last[block] = i;
      end
      block_of_command[i] = block;
    end
    if (block + 1 != record_count) begin
      $error("BENCH FAIL: scenario %s has %0d blocks and %0d records", name, block + 1, record_count);
      $finish;
    end
    $display("scenario %s: %0d commands, %0d records, ERRORS %h at the end", name, command_count,
             record_count, errors_expected);
  endtask

  // Watchdog: the run must keep taking beats or records
  initial begin
    wait (armed);
    forever begin
      #(period_ns * 1000);
      if (core_cycle - last_progress_cycle > 40000) begin
        fail("watchdog: no beat or record for 40000 cycles");
        $error("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  initial begin
    #(period_ns * 600000);
    fail("watchdog: run longer than 600000 cycles");
    $error("BENCH FAIL: watchdog");
    $finish;
  end

  // Checks at the end of a stream
  task automatic finish_stream(input bit errors_exact);
    logic [31:0] value;
    wait (stream_done);
    wait_records(200000);
    settle_registers(40);
    register_read(ADDR_ERRORS, value);
    if (errors_exact && value !== {29'd0, errors_expected}) begin
      fail($sformatf("ERRORS reads %h at the end, expected %h", value, errors_expected));
    end
    if (!errors_exact && (value[31:3] != 0 || (value[2:0] & ~errors_expected) != 0)) begin
      fail($sformatf("ERRORS reads %h at the end, more than %h", value, errors_expected));
    end
    register_read(ADDR_STATUS, value);
    if (value[15:0] !== 16'(records_since_core_reset)) begin
      fail($sformatf("STATUS counts %0d records at the end, %0d were taken since the last core reset",
                     value[15:0], records_since_core_reset));
    end
    if (value[CFG_PENDING] || value[CORE_RESET]) fail($sformatf("STATUS reads %h at the end", value));
  endtask

  task automatic print_pass_cycles(input string figure, input int limit);
    real mean;
    longint intervals;
    if (timed_records < 2) begin
      fail("fewer than two records to time");
      return;
    end
    intervals = longint'(timed_records) - 64'sd1;
    mean = real'(last_record_cycle - first_record_cycle) / real'(intervals);
    if ((last_record_cycle - first_record_cycle) % intervals == 0) begin
      $display("FIGURE %s %0d", figure, (last_record_cycle - first_record_cycle) / intervals);
    end else begin
      $display("FIGURE %s %0.2f", figure, mean);
    end
    if (mean > real'(limit)) fail($sformatf("%0.2f cycles a pass, expected at most %0d", mean, limit));
  endtask

  // Replay cycles lost between passes: the span from the first record to the last, less the
  // w*h/LANES cycles that the replay needs for each pass after the first
  task automatic print_lost_cycles(input string figure);
    longint lost;
    if (timed_records < 2 || timed_records != record_count) begin
      fail($sformatf("%0d of %0d records timed", timed_records, record_count));
      return;
    end
    lost = last_record_cycle - first_record_cycle - timed_pixels / lanes;
    $display("FIGURE %s %0d", figure, lost);
    if (lost > 0) fail($sformatf("the replay lost %0d cycles between passes", lost));

    // Records leave a fixed time after their last beat, so they can't be closer than the replay
    if (lost < 0) fail($sformatf("records %0d cycles closer than the replay allows", -lost));
  endtask

  // Tests
  task automatic test_stream(input int stalls);
    stall_mode = stalls;
    play_stream();
    finish_stream(1'b1);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] results [13];
    bit cleared;

    expect_register(ADDR_ID, {ID_CONSTANT, 4'(lanes)}, "ID");
    register_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, {ID_CONSTANT, 4'(lanes)}, "ID after a write");
    expect_register(ADDR_CTRL, 32'd0, "CTRL");
    register_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'd0, "CTRL after a write");
    expect_register(ADDR_WEDGE_EN, 32'h0000_FFFF, "WEDGE_EN reset value");
    register_write(ADDR_WEDGE_EN, 32'h1234_5A5A);
    expect_register(ADDR_WEDGE_EN, 32'h0000_5A5A, "WEDGE_EN");
    wait_config();
    register_write(ADDR_WEDGE_EN, 32'h0000_FFFF);
    wait_config();
    expect_register(ADDR_STATUS, 32'd0, "STATUS before traffic");
    expect_register(ADDR_ERRORS, 32'd0, "ERRORS before traffic");
    for (int address = 5; address < 16; address++) begin
      register_write(4'(address), 32'hFFFF_FFFF);
      expect_register(4'(address), 32'd0, "unused address");
    end

    // Stream with STATUS reads alongside
    fork
      play_stream();
      begin
        while (!stream_done) begin
          check_status("STATUS during traffic", 1'b0);
          settle_registers(30);
        end
      end
    join
    if (!stream_uses_wedge_en()) fail("scenario never programs WEDGE_EN, so no non-default value is scored");
    finish_stream(1'b1);

    // Framing error on an idle port, with no record
    register_write(ADDR_ERRORS, 32'h7);
    expect_register(ADDR_ERRORS, 32'd0, "ERRORS after write-1-to-clear");
    @(negedge clk);
    stray_beat();
    settle_registers(30);
    expect_register(ADDR_ERRORS, {29'd0, ERR_FRAMING}, "ERRORS after a beat with no open block");
    wait_records(100);

    // Clear racing a new error: the error must never be lost to a clear issued before it arrived
    for (int delay = 0; delay < 13; delay++) begin
      register_write(ADDR_ERRORS, 32'h7);
      settle_registers(20);
      fork
        begin
          @(negedge clk);
          stray_beat();
        end
        begin
          settle_registers(delay);
          register_write(ADDR_ERRORS, 32'h7);
        end
      join
      settle_registers(30);
      register_read(ADDR_ERRORS, results[delay]);
    end
    cleared = 1'b0;
    for (int delay = 0; delay < 13; delay++) begin
      if (results[delay] != 32'd0 && results[delay] != {29'd0, ERR_FRAMING}) fail($sformatf("ERRORS reads %h", results[delay]));
      if (results[delay] == 32'd0) cleared = 1'b1;
      else if (cleared) fail($sformatf("clear %0d register cycles after the error left it set, an earlier one cleared it", delay));
    end
    if (results[0] != {29'd0, ERR_FRAMING}) fail("a clear issued with the error was taken over it");
    if (results[12] != 32'd0) fail("a clear issued 12 register cycles after the error did not clear it");
    $display("ERRORS after a clear at 0 to 12 register cycles from the error: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             results[0][0], results[1][0], results[2][0], results[3][0], results[4][0], results[5][0], results[6][0],
             results[7][0], results[8][0], results[9][0], results[10][0], results[11][0], results[12][0]);

    snapshot_at_acceptance();
  endtask

  // A block keeps the WEDGE_EN in force when its first beat was accepted, even if it waits
  // inside the unit while a new value arrives. The result port is stalled until the load port
  // backs up, WEDGE_EN is cleared, and every block already accepted must still find its wedge.
  task automatic snapshot_at_acceptance();
    int block;
    int low_cycles;
    bit backed_up;
    logic [15:0] enables;

    block = -1;
    for (int b = 0; b < record_count; b++) begin
      if (block < 0 && block_wedge_en[b] != 16'd0 && records[b][244] && !records[b][245]) block = b;
    end
    if (block < 0) begin
      fail("scenario has no block with a wedge to send again");
      return;
    end
    enables = block_wedge_en[block];
    register_write(ADDR_WEDGE_EN, {16'd0, enables});
    wait_config();

    stall_mode = 3;
    backed_up = 1'b0;
    fork
      for (int k = 0; k < 16 && !backed_up; k++) replay_block(block);
      begin
        low_cycles = 0;
        while (low_cycles < 100) begin
          @(negedge clk);
          low_cycles = ld_ready || !ld_valid ? 0 : low_cycles + 1;
        end
        backed_up = 1'b1;
        hold_new_blocks = 1'b1;
        register_write(ADDR_WEDGE_EN, 32'd0);
        wait_config();
        stall_mode = 0;
        wait_records(20000);
        register_write(ADDR_WEDGE_EN, {16'd0, enables});
        wait_config();
        hold_new_blocks = 1'b0;
      end
    join
    wait_records(20000);
  endtask

  function automatic bit stream_uses_wedge_en();
    for (int b = 0; b < record_count; b++) if (block_wedge_en[b] != WEDGE_EN_DEFAULT) return 1'b1;
    return 1'b0;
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

  function automatic int good_block();
    for (int b = 0; b < record_count; b++) begin
      if (records[b][245] == 1'b0 && records[b][244]
          && block_last[b] - block_first[b] + 1 == block_words(records[b][250:247])) return b;
    end
    return -1;
  endfunction

  // Sends block k again, clears ERRORS once its record is out, then sends a beat without ld_sop
  task automatic stray_after_block(input int block, input logic [2:0] expected, input string what);
    logic [31:0] value;
    replay_block(block);
    wait_records(20000);
    settle_registers(30);
    register_write(ADDR_ERRORS, 32'h7);
    expect_register(ADDR_ERRORS, 32'd0, {"ERRORS cleared after ", what});
    @(negedge clk);
    stray_beat();
    settle_registers(30);
    register_read(ADDR_ERRORS, value);
    if (value !== {29'd0, expected}) begin
      fail($sformatf("beat without ld_sop after %s: ERRORS reads %h, expected %h", what, value, expected));
    end
  endtask

  task automatic test_malformed();
    int block;
    logic [31:0] value;
    int tried;

    test_stream(0);

    // Each sticky bit clears alone
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (errors_expected[bit_index]) begin
        register_write(ADDR_ERRORS, 32'(1) << bit_index);
        errors_expected[bit_index] = 1'b0;
        expect_register(ADDR_ERRORS, {29'd0, errors_expected}, "ERRORS after clearing one bit");
      end
    end

    // A surplus beat after the record has left sets only the framing bit, with or without a gap
    block = good_block();
    if (block < 0) begin
      fail("scenario has no good block to send again");
      return;
    end
    for (int gap = 1; gap >= 0; gap--) begin
      register_write(ADDR_ERRORS, 32'h7);
      expect_register(ADDR_ERRORS, 32'd0, "ERRORS before a surplus beat");
      replay_block(block);
      if (gap != 0) wait_records(20000);
      @(negedge clk);
      stray_beat();
      wait_records(20000);
      settle_registers(30);
      register_read(ADDR_ERRORS, value);
      if (value !== {29'd0, ERR_FRAMING}) begin
        fail($sformatf("surplus beat %s the record: ERRORS reads %h, expected 1", gap != 0 ? "after" : "right behind", value));
      end
    end

    // A block closed by its count, or an illegal one closed by ld_eop, leaves no block open, so a
    // beat without ld_sop is a framing error. Beats after an illegal block without ld_eop are its own.
    tried = 0;
    for (int b = 0; b < record_count; b++) begin
      if (records[b][250:247] <= 4'd8 && !commands[block_last[b]][146]
          && block_last[b] - block_first[b] + 1 == block_words(records[b][250:247])) begin
        stray_after_block(b, ERR_FRAMING, "a block with no ld_eop on its last beat");
        tried++;
        break;
      end
    end
    for (int b = 0; b < record_count; b++) begin
      if (records[b][250:247] > 4'd8 && commands[block_last[b]][146]) begin
        stray_after_block(b, ERR_FRAMING, "an illegal size closed by ld_eop");
        tried++;
        break;
      end
    end
    for (int b = 0; b < record_count; b++) begin
      if (records[b][250:247] > 4'd8 && !commands[block_last[b]][146]) begin
        stray_after_block(b, 3'd0, "an illegal size with no ld_eop");
        tried++;
        break;
      end
    end
    if (tried != 3) fail($sformatf("scenario has %0d of the three blocks to close a block with", tried));
  endtask

  // Waits for a moment inside a block, with records taken and non-default WEDGE_EN where needed
  task automatic wait_mid_block(input int records_before, input bit programmed);
    while (stream_done || !in_block || beats_into_block < 4 || records_since_core_reset < records_before
           || (programmed && stream_wedge_en == WEDGE_EN_DEFAULT)) begin
      if (stream_done) begin
        fail("stream ended before the reset point");
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int taken;
    int block;

    fork
      play_stream();
      begin
        // Short reset in mid-block
        wait_mid_block(2, 1'b1);
        if (!stream_done) begin
          core_reset_pulse(2.0);
          expect_register(ADDR_WEDGE_EN, {16'd0, stream_wedge_en}, "WEDGE_EN in the first cycle after a core reset");
        end

        // Short reset while the status of a record crosses
        taken = records_taken;
        wait (records_taken > taken + 1 || stream_done);
        repeat (3) @(negedge clk);
        core_reset_pulse(2.0);
        settle_registers(20);
        check_status("STATUS after a 2 ns core reset during a status exchange", 1'b0);

        // Long reset: STATUS shows it, and a configuration written meanwhile stays pending
        wait_mid_block(2, 1'b0);
        if (!stream_done) begin
          fork
            core_reset_pulse(300.0);
            begin
              settle_registers(20);
              register_read(ADDR_STATUS, value);
              if (!value[CORE_RESET]) fail($sformatf("STATUS.CORE_RESET clear during a long core reset (%h)", value));

              // The core holds no configuration while in reset
              if (!value[CFG_PENDING]) fail($sformatf("STATUS.CFG_PENDING clear during a long core reset (%h)", value));
              register_write(ADDR_WEDGE_EN, {16'd0, stream_wedge_en});
              register_read(ADDR_STATUS, value);
              if (!value[CFG_PENDING]) fail("STATUS.CFG_PENDING clear while the core is in reset");
            end
          join
          expect_register(ADDR_WEDGE_EN, {16'd0, stream_wedge_en}, "WEDGE_EN in the first cycle after a long core reset");
          settle_registers(20);
          check_status("STATUS after a long core reset", 1'b0);
        end
      end
    join
    if (core_resets < 3) fail("fewer core resets than planned");
    finish_stream(1'b0);

    // A block with no wedge enabled, sent right after a core reset during which WEDGE_EN was
    // cleared, gives a wedge only if the core scores it with an old or default value.
    load_scenario("registers");
    block = -1;
    for (int b = record_count - 1; b >= 0; b--) begin
      if (block_wedge_en[b] == 16'd0 && !records[b][244] && !records[b][245]) block = b;
    end
    if (block < 0) begin
      fail("registers scenario has no block scored with WEDGE_EN 0");
      return;
    end
    register_write(ADDR_WEDGE_EN, 32'h0000_FFFF);
    wait_config();
    fork
      core_reset_pulse(100.0);
      begin
        settle_registers(3);
        register_write(ADDR_WEDGE_EN, 32'd0);
      end
    join
    replay_block(block);
    wait_records(20000);
    check_status("STATUS after a block sent right after a core reset", 1'b1);
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    fork
      play_stream();
      begin
        for (int pulse = 0; pulse < 2; pulse++) begin
          wait_mid_block(2, 1'b1);
          if (stream_done) break;

          // New blocks wait for the programmed WEDGE_EN; the open block and those in flight go on
          hold_new_blocks = 1'b1;
          while (reg_port_busy) @(negedge reg_clk);
          reg_port_busy = 1'b1;
          reg_reset_pulse(pulse == 0 ? 2.0 : 200.0);
          reg_port_busy = 1'b0;
          check_status("STATUS in the first cycle after a register port reset", 1'b0);
          expect_register(ADDR_WEDGE_EN, 32'h0000_FFFF, "WEDGE_EN after a register port reset");
          expect_register(ADDR_ERRORS, 32'd0, "ERRORS after a register port reset");
          expect_register(ADDR_CTRL, 32'd0, "CTRL after a register port reset");
          wait_config();
          register_write(ADDR_WEDGE_EN, {16'd0, stream_wedge_en});
          wait_config();
          hold_new_blocks = 1'b0;
        end
      end
    join
    finish_stream(1'b0);
  endtask

  task automatic test_backpressure();
    fork
      begin
        stall_mode = 2;
        play_stream();
      end
      begin
        // Core reset with a record waiting on a stalled result port
        wait (sops_accepted >= record_count / 2 || stream_done);
        stall_mode = 3;
        wait (res_valid);
        repeat (50) @(negedge clk);
        hold_new_blocks = 1'b1;
        core_reset_pulse(20.0);
        repeat (300) begin
          @(negedge clk);
          if (res_valid && core_rise_edges > 3) fail("res_valid high after a core reset with no block loaded since");
        end
        hold_new_blocks = 1'b0;
        stall_mode = 2;
      end
    join
    if (!ld_ready_fell_in_stall) fail("ld_ready never fell while the result port stalled");
    finish_stream(1'b0);
    backed_up_blocks();
  endtask

  // Every block of the stream is sent again behind a result port held low, until the load port
  // has been closed for longer than any stage takes over a 32x32 pass. Each stage then holds a
  // different block, and every tile must keep a block's sums until they have been read.
  task automatic backed_up_blocks();
    int low_cycles;
    bit sent;
    int taken;

    taken = records_taken;
    stall_mode = 3;
    sent = 1'b0;
    fork
      begin
        for (int b = 0; b < record_count; b++) replay_block(b);
        sent = 1'b1;
      end
      begin
        low_cycles = 0;
        while (low_cycles < BACKED_UP_CYCLES && !sent) begin
          @(negedge clk);
          low_cycles = ld_ready || !ld_valid || !res_valid ? 0 : low_cycles + 1;
        end
        if (low_cycles < BACKED_UP_CYCLES) fail("the load port never backed up behind the stalled result port");
        stall_mode = 1;
      end
    join
    wait_records(20000);
    if (records_taken - taken != record_count) begin
      fail($sformatf("%0d records after the stream was sent again, expected %0d", records_taken - taken, record_count));
    end
  endtask

  task automatic test_reset_timing();
    logic [31:0] value;
    realtime request_time;
    realtime ack_time;
    real core_widths [4] = '{2.0, 3.3, 7.7, 40.0};
    real reg_widths [4] = '{2.0, 5.1, 13.3, 60.0};
    int resets_before;
    bit undone;

    stall_mode = 1;
    fork
      begin
        play_stream();
        play_stream();
      end
      begin
        // Odd resets meet a record waiting on the result port, even ones a beat on the load port
        for (int k = 0; k < 4; k++) begin
          repeat (150 + 37 * k) @(negedge clk);
          if (k % 2 == 1) begin
            stall_mode = 3;
            wait (res_valid);
          end else begin
            wait (ld_valid && ld_ready);
          end
          core_reset_pulse(core_widths[k]);
          stall_mode = 1;
        end
      end
      begin
        for (int k = 0; k < 4; k++) begin
          settle_registers(40 + 11 * k);

          // A write waiting across the reset takes effect only if acknowledged after it
          hold_new_blocks = 1'b1;
          while (reg_port_busy) @(negedge reg_clk);
          resets_before = reg_resets;
          fork
            begin
              register_access(1'b1, ADDR_WEDGE_EN, 32'h0000_0F0F, value, request_time, ack_time);
              undone = ack_reg_resets == resets_before || ack_fall_edges <= 2;
            end
            begin
              @(posedge reg_clk);
              reg_reset_pulse(reg_widths[k]);
            end
          join
          register_read(ADDR_WEDGE_EN, value);
          if (undone && value != 32'hFFFF) begin
            fail($sformatf("a write acknowledged as the register reset began survived it (%h)", value));
          end
          if (!undone && value != 32'h0F0F) begin
            fail($sformatf("a write acknowledged after the register reset was lost (%h)", value));
          end
          register_write(ADDR_WEDGE_EN, {16'd0, stream_wedge_en});
          wait_config();
          hold_new_blocks = 1'b0;
        end
      end
    join
    finish_stream(1'b0);
    if (resets_with_ready == 0 || resets_with_record == 0) begin
      fail($sformatf("of %0d core resets, %0d fell with ld_ready high and %0d with a record waiting",
                     core_resets, resets_with_ready, resets_with_record));
    end
  endtask

  // A 32x32 block right behind an 8x8 block, with the load port offered a beat every cycle, shares
  // both of its banks: the residual stage follows the load stage and the replay follows the
  // residual stage.
  function automatic int step_up_block(input int after);
    for (int b = after + 1; b < record_count; b++) begin
      if (b > 0 && records[b][250:247] == 4'd6 && records[b - 1][250:247] == 4'd0 && !records[b][245]
          && block_first[b] == block_last[b - 1] + 1) return b;
    end
    return -1;
  endfunction

  // Resets the core once the block is that many beats in and every earlier record has been taken
  task automatic reset_in_block(input int block, input int beats, input real width_ns);
    forever begin
      if (block_in_port == block && in_block && beats_into_block >= beats && pending.size() == 1) break;
      if (stream_done || block_in_port > block || (block_in_port == block && !in_block)) begin
        fail($sformatf("block %0d left the load port before its reset point", block));
        return;
      end
      @(negedge clk);
    end
    core_reset_pulse(width_ns);
  endtask

  task automatic test_shared_banks();
    int targets [2];

    targets[0] = step_up_block(0);
    targets[1] = step_up_block(targets[0]);
    if (targets[0] < 0 || targets[1] < 0) begin
      fail("scenario has no two 32x32 blocks right behind an 8x8 block");
      return;
    end
    fork
      play_stream();
      for (int k = 0; k < 2; k++) reset_in_block(targets[k], SHARED_RESET_BEATS[k], SHARED_RESET_NS[k]);
    join
    finish_stream(1'b1);

    // Each reset finds only the block in the load port outstanding
    if (core_resets != 2 || records_dropped != 2) begin
      fail($sformatf("%0d core resets dropped %0d records", core_resets, records_dropped));
    end
  endtask

  // Main sequence
  initial begin
    string default_scenario;
    logic [31:0] value;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", errors_max));
    random_state = 32'(seed) * 32'h9E3779B1 + 32'h1;
    case (test)
      "workload": default_scenario = "workload";
      "b2b8x8", "reset_timing": default_scenario = "b2b8x8";
      "malformed": default_scenario = "malformed";
      "corner": default_scenario = "corner";
      "mixed": default_scenario = "mixed";
      "registers": default_scenario = "registers";
      "backpressure": default_scenario = "backpressure";
      "core_reset", "reg_reset": default_scenario = "resets";
      "size_steps": default_scenario = "size_steps";
      "shared_banks": default_scenario = "shared_banks";
      default: begin
        $error("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase
    scenario = default_scenario;
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("cases=%s", cases));
    load_scenario(scenario);
    idle_load();

    // Both resets together at the start, then the checks open
    repeat (6) @(negedge reg_clk);
    armed = 1'b1;
    last_progress_cycle = core_cycle;
    @(posedge clk);
    #(0.23 * period_ns);
    rst_n = 1'b1;
    @(posedge reg_clk);
    #(0.23 * period_ns);
    reg_rst_n = 1'b1;
    settle_registers(8);
    timing_valid = 1'b1;

    // Pass times follow from the lanes
    register_read(ADDR_ID, value);
    lanes = int'(value[3:0]);
    if (value[31:4] != ID_CONSTANT || (lanes != 1 && lanes != 2)) begin
      fail($sformatf("ID reads %h", value));
      lanes = 2;
    end

    case (test)
      "workload": begin
        test_stream(0);
        print_pass_cycles("pass_cycles", 1024 / lanes);
      end
      "b2b8x8": begin
        test_stream(0);
        print_pass_cycles("pass_cycles_8x8", 64 / lanes);
      end
      "mixed": test_stream(1);
      "corner": test_stream(0);
      "malformed": test_malformed();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_timing": test_reset_timing();
      "size_steps": begin
        test_stream(0);
        print_lost_cycles("mixed_lost_cycles");
      end
      "shared_banks": test_shared_banks();
      default: ;
    endcase

    $display("%s: %0d records checked, %0d dropped by core resets, %0d core resets", test, records_taken,
             records_dropped, core_resets);
    if (errors != 0) begin
      $error("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
