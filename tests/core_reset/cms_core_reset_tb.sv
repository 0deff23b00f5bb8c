// Short core resets at random against STATUS.CORE_RESET and RECORDS
`timescale 1ns / 1ps

module cms_core_reset_tb;

  localparam logic [3:0] ADDR_STATUS = 4'd3;
  localparam int CFG_PENDING = 16;
  localparam int CORE_RESET = 17;
  localparam int BLOCK_BEATS = 16;
  localparam int ACK_WAIT_EDGES = 20;
  localparam int SETTLE_READS = 30;
  localparam int HOLD_CYCLES = 18;
  localparam int RECORD_WAIT_CYCLES = 400;

  // Run options
  real period_ns = 1.0;
  int seed = 1;
  int resets_wanted = 80;
  int late_window_ps = 25;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [119:0] ld_data = '0;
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
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic [22:0] scan_out;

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

  // Time in whole picoseconds
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_ps(input longint delay);
    if (delay > 0) #(real'(delay) / 1000.0);
  endtask

  // Random numbers, xorshift
  logic [63:0] random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint pick(input longint low, input longint high);
    return low + longint'(next_random() >> 1) % (high - low + 1);
  endfunction

  // Clocks
  // The register clock takes a new period, and a stretch of one low phase for a new phase to
  // clk, at its next rising edge. Its rises are regular from the second edge after that.
  longint period_ps;
  longint reg_period_ps;
  longint reg_high_ps;
  longint reg_next_period_ps;
  longint reg_next_stretch_ps = 0;
  longint reg_rise_ps = -1;

  task automatic run_core_clock();
    forever begin
      clk = 1'b1;
      wait_ps(period_ps / 2);
      clk = 1'b0;
      wait_ps(period_ps - period_ps / 2);
    end
  endtask

  // clk rises at every whole period from time 0. The rise numbered count from a moment, where a
  // rise at that moment counts only if at_moment is set.
  function automatic longint clk_rise(input longint moment, input int count, input bit at_moment);
    longint first;
    first = at_moment ? (moment + period_ps - 1) / period_ps : moment / period_ps + 1;
    return (first + count - 1) * period_ps;
  endfunction

  task automatic run_register_clock();
    longint stretch;
    wait_ps(pick(1, reg_next_period_ps));
    forever begin
      reg_period_ps = reg_next_period_ps;
      reg_high_ps = reg_period_ps / 2;
      stretch = reg_next_stretch_ps;
      reg_next_stretch_ps = 0;
      reg_rise_ps = now_ps();
      reg_clk = 1'b1;
      wait_ps(reg_high_ps);
      reg_clk = 1'b0;
      wait_ps(reg_period_ps - reg_high_ps + stretch);
    end
  endtask

  task automatic set_register_clock(input longint period, input longint stretch);
    reg_next_period_ps = period;
    reg_next_stretch_ps = stretch;
    repeat (2) @(posedge reg_clk);
  endtask

  // Failures
  string case_name = "initial reset";
  int failures = 0;
  int failed_resets = 0;
  bit case_failed = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (!case_failed) failed_resets++;
    case_failed = 1'b1;
    $error("CORE RESET FAIL: %s: %s (at %0d ps)", case_name, message, now_ps());
  endtask

  // Records
  // A record moves at the rising edge after the falling edge at which it is seen offered.
  logic [7:0] tags_expected[$];
  int delivered_since_reset = 0;
  longint delivery_ps[$];
  bit armed = 1'b0;

  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown({ld_ready, res_valid, cfg_ack})) fail("ld_ready, res_valid or cfg_ack unknown");
      if (res_valid && res_ready) begin
        if (tags_expected.size() == 0) begin
          fail($sformatf("record with tag %0d, but no block is waiting for one", res_tag));
        end else begin
          if (res_tag !== tags_expected[0] || res_bsize !== 4'd0 || res_err !== 1'b0) begin
            fail($sformatf("record tag %0d size %0d err %b, expected tag %0d size 0 err 0", res_tag, res_bsize,
                           res_err, tags_expected[0]));
          end
          void'(tags_expected.pop_front());
        end
        delivered_since_reset++;
        delivery_ps.push_back(now_ps() + period_ps - period_ps / 2);
      end
    end
  end

  // Records delivered since the last reset up to a rising edge of reg_clk
  function automatic int delivered_by(input longint moment);
    int count = 0;
    foreach (delivery_ps[i]) if (delivery_ps[i] < moment) count++;
    return count;
  endfunction

  // First falling edge of clk after a reset with ld_ready high
  longint ready_seen_ps = -1;

  always @(negedge clk) begin
    if (armed && ready_seen_ps < 0 && ld_ready === 1'b1) ready_seen_ps = now_ps();
  end

  // Load port, driven at falling edges of clk
  bit load_abort = 1'b0;
  bit load_busy = 1'b0;
  int tag_next = 1;

  task automatic idle_load();
    ld_valid = 1'b0;
    ld_sop = 1'b0;
    ld_eop = 1'b0;
    ld_data = 120'({next_random(), next_random()});
    ld_tag = 8'(next_random());
  endtask

  task automatic send_block();
    logic [7:0] tag;
    tag = 8'(tag_next);
    tag_next = tag_next % 255 + 1;
    load_busy = 1'b1;
    @(negedge clk);
    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      ld_valid = 1'b1;
      ld_sop = beat == 0;
      ld_eop = beat == BLOCK_BEATS - 1;
      ld_bsize = 4'd0;
      ld_kind = 1'b0;
      ld_ii_mode = 2'd0;
      ld_dist_order = 1'(next_random());
      ld_tag = tag;
      ld_data = 120'({next_random(), next_random()});
      while (!ld_ready && !load_abort) @(negedge clk);
      if (load_abort) break;
      if (beat == 0) tags_expected.push_back(tag);
      @(negedge clk);
    end
    idle_load();
    load_busy = 1'b0;
  endtask

  // Register port, driven at falling edges of reg_clk
  // Returns the read data and the rising edge that took the request, at which cfg_ack rose.
  task automatic read_status(output logic [31:0] value, output longint taken_ps);
    int waited = 0;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ADDR_STATUS;
    cfg_wdata = 32'(next_random());
    do begin
      @(negedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_WAIT_EDGES);
    value = cfg_rdata;
    taken_ps = reg_rise_ps;
    cfg_req = 1'b0;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for a STATUS read within %0d reg_clk cycles", ACK_WAIT_EDGES));
      value = 'x;
    end
    @(negedge reg_clk);
  endtask

  // Blocks, and STATUS until it counts them
  task automatic deliver_blocks(input int count, input string what);
    logic [31:0] value;
    longint taken;
    longint deadline;
    int reads;

    deadline = now_ps() + 400 * period_ps;
    while (ld_ready !== 1'b1 && now_ps() < deadline) @(negedge clk);
    if (ld_ready !== 1'b1) fail($sformatf("ld_ready still low %0d core cycles %s", 400, what));
    repeat (count) send_block();
    deadline = now_ps() + 200 * period_ps * count;
    while (tags_expected.size() != 0 && now_ps() < deadline) @(negedge clk);
    if (tags_expected.size() != 0) fail($sformatf("%0d of %0d records missing %s", tags_expected.size(), count, what));

    reads = 0;
    @(negedge reg_clk);
    do begin
      read_status(value, taken);
      reads++;
      if (value[CORE_RESET] !== 1'b0) begin
        fail($sformatf("STATUS %h reads CORE_RESET 1 %s", value, what));
      end else if (value[15:0] > delivered_by(taken)) begin
        fail($sformatf("STATUS %h reads RECORDS %0d %s, where %0d were delivered since the reset", value,
                       value[15:0], what, delivered_by(taken)));
      end
    end while (value[15:0] !== 16'(delivered_since_reset) && reads < SETTLE_READS);
    if (value[15:0] !== 16'(delivered_since_reset)) begin
      fail($sformatf("STATUS %h reads RECORDS %0d after %0d reads %s, expected %0d", value, value[15:0],
                     reads, what, delivered_since_reset));
    end
  endtask

  // Core reset pulse and the reads after it
  int short_pulses = 0;
  int long_pulses = 0;
  int busy_pulses = 0;
  int record_pulses = 0;
  int random_periods = 0;
  int resets_done = 0;
  int reg_period_resets[longint];

  task automatic core_reset(input longint offset, input longint width, input bit busy, input bit after_record);
    logic [31:0] value;
    longint fall_ps;
    longint assert_ps;
    longint target_ps;
    longint taken;
    longint anchor;
    longint release_ps;
    longint holds_until;
    longint falls_by;
    longint pending_clear_ps = -1;
    longint deadline;
    int records_before;
    int records_at_assert;
    int reads;
    bit late;
    bit core_reset_read;

    records_before = delivered_since_reset;
    anchor = reg_rise_ps;
    if (after_record) begin
      // rst_n falls in the low phase before the edge that takes the block's record, so the
      // internal reset asserts one edge after the record moves, while its status is still wanted.
      load_abort = 1'b0;
      fork
        send_block();
      join_none
      deadline = now_ps() + RECORD_WAIT_CYCLES * period_ps;
      do @(negedge clk);
      while ((res_valid !== 1'b1 || res_ready !== 1'b1) && now_ps() < deadline);
      if (res_valid !== 1'b1 || res_ready !== 1'b1) begin
        fail($sformatf("no record within %0d core cycles of the block", RECORD_WAIT_CYCLES));
      end
      wait_ps(offset - period_ps / 2);
    end else if (busy) begin
      load_abort = 1'b0;
      fork
        send_block();
      join_none
      repeat (pick(1, 8)) @(posedge clk);
      wait_ps(offset);
    end else begin
      @(posedge clk);
      wait_ps(offset);
    end

    // Pulse at the offset after the last edge
    fall_ps = now_ps();
    rst_n = 1'b0;
    release_ps = fall_ps + width;
    fork
      begin
        wait_ps(width);
        rst_n = 1'b1;
      end
    join_none

    // The internal reset asserts at the second rising edge after the fall, or the third where
    // the fall is close enough to an edge for the synchronizer to resolve late.
    late = period_ps - offset <= late_window_ps;
    repeat (late ? 2 : 1) @(posedge clk);
    @(negedge clk);
    if (ld_ready !== 1'b1 && !busy && !late) fail("ld_ready low in the cycle before the internal reset asserts");
    @(posedge clk);
    assert_ps = now_ps();
    load_abort = 1'b1;
    records_at_assert = delivered_since_reset;
    tags_expected.delete();
    delivery_ps.delete();
    delivered_since_reset = 0;
    ready_seen_ps = -1;

    // The ports close in the cycle the internal reset asserts
    @(negedge clk);
    if (ld_ready !== 1'b0 || res_valid !== 1'b0) begin
      fail($sformatf("ld_ready %b and res_valid %b in the cycle the internal reset asserts", ld_ready, res_valid));
    end

    // First STATUS read, taken at the first rise of reg_clk three cycles after the assertion
    target_ps = assert_ps + 3 * reg_period_ps;
    target_ps = anchor + (target_ps - anchor + reg_period_ps - 1) / reg_period_ps * reg_period_ps;
    wait_ps(target_ps - (reg_period_ps - reg_high_ps) - now_ps());
    read_status(value, taken);
    if (taken != target_ps) fail($sformatf("first STATUS read taken at %0d ps, not at %0d ps", taken, target_ps));
    if (value[CORE_RESET] !== 1'b1) begin
      fail($sformatf("STATUS %h reads CORE_RESET 0 at the rise of reg_clk %0d ps after the internal reset asserted",
                     value, taken - assert_ps));
    end else if (value[15:0] !== 16'd0 && value[15:0] !== 16'(records_before) &&
                 value[15:0] !== 16'(records_at_assert)) begin
      fail($sformatf("STATUS %h reads RECORDS %0d with CORE_RESET, expected %0d, %0d or 0", value, value[15:0],
                     records_before, records_at_assert));
    end
    if (value[CFG_PENDING] === 1'b0) pending_clear_ps = taken;
    core_reset_read = value[CORE_RESET] === 1'b1;

    // Later reads until CORE_RESET falls
    // The internal reset is released at the 4th rising edge after rst_n rises, or the 5th. The
    // level behind CORE_RESET falls 18 core cycles later and crosses in two or three reg_clk cycles.
    holds_until = clk_rise(release_ps, 4, 1'b1) + HOLD_CYCLES * period_ps + 2 * reg_period_ps;
    falls_by = clk_rise(release_ps, 5, 1'b0) + HOLD_CYCLES * period_ps + 3 * reg_period_ps;
    reads = 1;
    while (value[CORE_RESET] === 1'b1 && taken < falls_by) begin
      read_status(value, taken);
      reads++;
      if (value[15:0] !== 16'd0) begin
        fail($sformatf("STATUS %h in read %0d after the reset reads RECORDS %0d, expected 0", value, reads,
                       value[15:0]));
      end
      if (value[CORE_RESET] === 1'b0 && taken < holds_until) begin
        fail($sformatf("STATUS %h reads CORE_RESET 0 %0d ps after rst_n rose, before %0d ps", value,
                       taken - release_ps, holds_until - release_ps));
      end
      if (value[CFG_PENDING] === 1'b0 && pending_clear_ps < 0) pending_clear_ps = taken;
    end
    if (value[CORE_RESET] === 1'b1) begin
      fail($sformatf("STATUS %h still reads CORE_RESET %0d ps after rst_n rose, %0d ps allowed", value,
                     taken - release_ps, falls_by - release_ps));
    end

    // One more read once CORE_RESET has fallen, or after it was missed
    read_status(value, taken);
    if (value[15:0] !== 16'd0) begin
      fail($sformatf("STATUS %h reads RECORDS %0d %s, expected 0", value, value[15:0],
                     core_reset_read ? "after CORE_RESET fell" : "in the read after the first"));
    end
    if (value[CFG_PENDING] === 1'b0 && pending_clear_ps < 0) pending_clear_ps = taken;

    // CFG_PENDING reads 0 only once the core holds a configuration, and ld_ready rises two cycles
    // after it takes one. Checked here because ld_ready can rise after the read's acknowledge.
    if (pending_clear_ps >= 0 && (ready_seen_ps < 0 || ready_seen_ps > pending_clear_ps + 3 * period_ps)) begin
      fail($sformatf("STATUS reads CFG_PENDING 0 at %0d ps, but ld_ready %s", pending_clear_ps,
                     ready_seen_ps < 0 ? "has not risen since" : $sformatf("rose only at %0d ps", ready_seen_ps)));
    end
    wait (!load_busy);
    load_abort = 1'b0;
    idle_load();
  endtask

  // Core reset level inside the design
  // The margin between the level's fall and the first status request is only seen by the register
  // side's synchronizer when it resolves late, which this simulation never shows at the ports. So
  // the level is checked against the internal reset and the request directly, once a core cycle.
  // A netlist has none of these names, and the frozen RTL has no level, so benches on those are
  // compiled with CORE_RESET_PORTS_ONLY defined.
`ifndef CORE_RESET_PORTS_ONLY
  localparam int LEVEL_FALL_CYCLES = 18;
  localparam int FIRST_REQUEST_CYCLES = 24;
  localparam int REQUEST_MARGIN_CYCLES = 5;

  bit reset_before = 1'b0;
  bit request_before = 1'b0;
  bit reset_idle = 1'b0;
  int since_release = -1;
  int level_low = 0;
  int internal_resets = 0;
  int idle_resets = 0;
  int requests_checked = 0;
  logic [18:0] data_before = 'x;
  int data_changes = 0;

  always @(negedge clk) begin
    logic reset_now;
    logic level_now;
    logic request_now;
    logic [18:0] data_now;

    reset_now = dut.u_core_reset.rst;
    level_now = dut.u_cfg_core.restarting;
    request_now = dut.u_cfg_core.st_xfer_req;
    data_now = dut.u_cfg_core.st_xfer_data;

    // Reset assertion
    if (reset_now === 1'b1 && !reset_before) begin
      internal_resets++;
      reset_idle = since_release >= FIRST_REQUEST_CYCLES && request_now === 1'b0 && level_now === 1'b0;
      if (reset_idle) idle_resets++;
    end

    // Level rise
    if (reset_before && level_now !== 1'b1) begin
      fail($sformatf("level rise: restarting %b in the core cycle after rst was high%s", level_now,
                     reset_idle ? ", status side idle when it rose" : ""));
    end

    // Cycles since the release
    if (reset_now === 1'b1) begin
      since_release = -1;
    end else if (reset_before) begin
      since_release = 0;
    end else if (since_release >= 0 && since_release < 1_000_000) begin
      since_release++;
    end

    // Level fall
    if (since_release >= 0 && since_release < LEVEL_FALL_CYCLES && level_now !== 1'b1) begin
      fail($sformatf("level fall: restarting fell %0d core cycles after rst fell, expected %0d", since_release,
                     LEVEL_FALL_CYCLES));
    end
    if (since_release == LEVEL_FALL_CYCLES && level_now !== 1'b0) begin
      fail($sformatf("level fall: restarting %b %0d core cycles after rst fell, expected 0", level_now,
                     LEVEL_FALL_CYCLES));
    end

    // Status requests
    if (request_now === 1'b1 && !request_before) begin
      requests_checked++;
      if (level_now !== 1'b0 || level_low < REQUEST_MARGIN_CYCLES) begin
        fail($sformatf("request margin: st_xfer_req rose with restarting %b, low for %0d core cycles before, %0d at least",
                       level_now, level_low, REQUEST_MARGIN_CYCLES));
      end
      if (since_release < FIRST_REQUEST_CYCLES) begin
        fail($sformatf("request margin: st_xfer_req rose %0d core cycles after rst fell, %0d at the earliest",
                       since_release, FIRST_REQUEST_CYCLES));
      end
    end

    // Status held data
    // The held data has no reset, so it may change only at the edge where a request starts,
    // and never in a reset. It is unknown until the first request.
    if (!$isunknown(data_before) && data_now !== data_before) begin
      data_changes++;
      if (request_now !== 1'b1 || request_before) begin
        fail($sformatf("held data: st_xfer_data changed from %h to %h with st_xfer_req %b, %b the cycle before",
                       data_before, data_now, request_now, request_before));
      end
    end

    level_low = level_now === 1'b0 ? (level_low < 1_000_000 ? level_low + 1 : level_low) : 0;
    reset_before = reset_now === 1'b1;
    request_before = request_now === 1'b1;
    data_before = data_now;
  end

  // Every pulse must reach the checks, and some with the core idle, where only rst raises the level
  task automatic internal_summary(output string summary);
    if (internal_resets < resets_done) fail($sformatf("internal reset seen %0d times for %0d pulses", internal_resets,
                                                      resets_done));
    if (idle_resets == 0) fail("no core reset came with the status side idle");
    if (requests_checked == 0) fail("no status request seen");
    if (data_changes == 0) fail("no change of the status held data seen");
    summary = $sformatf(", internal checks on %0d resets (%0d with the status side idle), %0d status requests and %0d held data changes",
                        internal_resets, idle_resets, requests_checked, data_changes);
  endtask
`else
  task automatic internal_summary(output string summary);
    summary = ", port checks only";
  endtask
`endif

  // Test
  initial begin
    longint periods[3];
    longint offset;
    longint width;
    longint reg_period;
    bit busy;
    bit after_record;
    string summary;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", resets_wanted));
    void'($value$plusargs("late_window_ps=%d", late_window_ps));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    repeat (4) void'(next_random());
    period_ps = longint'(period_ns * 1000.0);

    // Register clock from four core periods to just under five
    periods[0] = 4 * period_ps;
    periods[1] = (9 * period_ps) / 2;
    periods[2] = 5 * period_ps - 2;
    reg_next_period_ps = periods[0];
    fork
      run_core_clock();
      run_register_clock();
    join_none

    // Both resets with the clocks running
    idle_load();
    wait_ps(40 * periods[2]);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    armed = 1'b1;

    fork
      begin
        wait_ps(longint'(resets_wanted + 1) * 4_000_000 + 1_000_000);
        $error("CORE RESET FAIL: timeout after %0d of %0d resets", resets_done, resets_wanted);
        $finish;
      end
    join_none

    for (int reset = 0; reset < resets_wanted; reset++) begin
      // Blocks since the last reset
      deliver_blocks(int'(pick(1, 3)), "before the reset");

      // The case: the first ones fixed, the rest at random, a quarter of them long
      // A reset after a record falls 1 ps after the falling edge at which the record is seen taken.
      after_record = reset == 4 || (reset > 4 && next_random() % 8 == 0);
      case (reset)
        0: begin offset = 100; width = 300; end
        1: begin offset = 1; width = 1; end
        2: begin offset = period_ps - 1; width = 1; end
        3: begin offset = period_ps / 2; width = 1300; end
        4: begin offset = period_ps / 2 + 1; width = 1; end
        default: begin
          offset = after_record ? period_ps / 2 + 1 : pick(1, period_ps - 1);
          width = next_random() % 4 == 0 ? pick(1301, 3 * periods[2]) : pick(1, 1300);
        end
      endcase
      if (reset % 4 == 3) begin
        reg_period = pick(periods[0], periods[2]);
        random_periods++;
      end else begin
        reg_period = periods[reset % 4];
      end
      busy = !after_record && reset >= 4 && next_random() % 4 == 0;
      if (width > 3 * reg_period) width = 3 * reg_period;
      set_register_clock(reg_period, pick(0, reg_period - 1));

      case_name = $sformatf("reset %0d, %0d ps pulse %0d ps after a clk edge, reg_clk %0d ps%s", reset, width,
                            offset, reg_period,
                            after_record ? ", in the cycle a record is taken" : busy ? ", block loading" : "");
      case_failed = 1'b0;
      core_reset(offset, width, busy, after_record);
      resets_done++;
      if (width <= 1300) short_pulses++;
      else long_pulses++;
      if (busy) busy_pulses++;
      if (after_record) record_pulses++;
      if (!reg_period_resets.exists(reg_period)) reg_period_resets[reg_period] = 0;
      reg_period_resets[reg_period]++;

      // Recovery, checked with the next reset's blocks
      case_name = {case_name, ", recovery"};
    end
    deliver_blocks(2, "after the last reset");
    case_name = "end of test";
    if (record_pulses == 0) fail("no core reset in the cycle a record is taken");
    internal_summary(summary);

    if (resets_done != resets_wanted || resets_done == 0) begin
      $error("CORE RESET FAIL: %0d of %0d resets run", resets_done, resets_wanted);
    end else if (failures != 0) begin
      $error("CORE RESET FAIL: %0d of %0d resets failed, %0d failures in all", failed_resets, resets_done, failures);
    end else begin
      $display("CORE RESET PASS: %0d resets at clk %0d ps, %0d reg_clk periods (%0d, %0d and %0d ps, %0d at random), %0d pulses up to 1300 ps, %0d longer, %0d with a block loading, %0d in the cycle a record is taken%s",
               resets_done, period_ps,
               reg_period_resets.num(), periods[0], periods[1], periods[2], random_periods, short_pulses, long_pulses,
               busy_pulses, record_pulses, summary);
    end
    $finish;
  end

endmodule
