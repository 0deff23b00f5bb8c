// Scoring tile against the model's sums
module cms_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Cycles from a block's last beat at the pins to its sums at the outputs
  localparam int TILE_LATENCY = 7;

  localparam int BEAT_LINES_MAX = 65536;
  localparam int BLOCKS_MAX = 1024;
  localparam int ERRORS_MAX = 20;
  localparam int RESETS = 11;

  // Run options
  real period_ns = 1.0;
  string test = "play";
  int tile_number = 0;
  int stall = 0;
  int block_limit = 0;
  int seed = 1;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] tile_id = 3'd0;
  logic rp_valid = 1'b0;
  logic rp_first = 1'b0;
  logic rp_last = 1'b0;
  logic [3:0] rp_bsize = 4'd0;
  logic [4:0] rp_x = 5'd0;
  logic [4:0] rp_y = 5'd0;
  logic [41:0] rp_r1d = 42'd0;
  logic [39:0] rp_d2 = 40'd0;
  logic acc_valid;
  logic [87:0] acc_mrd;
  logic [87:0] acc_md2;
  logic [87:0] acc_m2d2;
  logic [1:0] scan_out;

  cms_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .rp_valid(rp_valid),
    .rp_first(rp_first),
    .rp_last(rp_last),
    .rp_bsize(rp_bsize),
    .rp_x(rp_x),
    .rp_y(rp_y),
    .rp_r1d(rp_r1d),
    .rp_d2(rp_d2),
    .acc_valid(acc_valid),
    .acc_mrd(acc_mrd),
    .acc_md2(acc_md2),
    .acc_m2d2(acc_m2d2)
  );

  // Vectors
  logic [97:0] beats [BEAT_LINES_MAX];
  logic [263:0] sums [BLOCKS_MAX * 8];
  logic [31:0] meta [2];
  int beat_lines = 0;
  int blocks = 0;

  // Scoreboard
  longint cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  longint reset_cycle = 0;
  longint release_cycle = -10;
  bit hold_after_reset = 1'b0;
  int pending_block [$];
  longint pending_last [$];
  logic [263:0] held_sums = 264'd0;
  bit held_valid = 1'b0;
  int blocks_checked = 0;
  int blocks_dropped = 0;
  int latency_max = 0;
  int latency_min = 1000;
  logic [31:0] random_state = 32'h1;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %0.2f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERRORS_MAX) begin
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

  // Pin drive, at the falling edge
  task automatic idle_cycle();
    rp_valid = 1'b0;
    rp_first = next_random() % 2 == 0;
    rp_last = next_random() % 2 == 0;
    rp_bsize = 4'(next_random());
    rp_x = 5'(next_random());
    rp_y = 5'(next_random());
    rp_r1d = {10'(next_random()), next_random()};
    rp_d2 = {8'(next_random()), next_random()};
    @(negedge clk);
  endtask

  task automatic drive_beat(input int line, input int block, input bit expected);
    {rp_first, rp_last, rp_bsize, rp_x, rp_y, rp_r1d, rp_d2} = beats[line];
    rp_valid = 1'b1;
    if (rp_last && expected) begin
      pending_block.push_back(block);
      pending_last.push_back(cycle);
    end
    @(negedge clk);
  endtask

  task automatic stall_cycles();
    if (stall != 0 && next_random() % 4 == 0) begin
      repeat (1 + next_random() % 3) idle_cycle();
    end
  endtask

  // The tile registers rst_n like any other input
  task automatic reset_begin();
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_cycle = cycle;
    held_valid = 1'b0;
  endtask

  task automatic reset_end();
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_cycle = cycle;
    hold_after_reset = 1'b1;
  endtask

  task automatic pulse_reset(input int cycles, input bit block_due);
    if (pending_block.size() != (block_due ? 1 : 0)) fail("reset planned with the wrong blocks in the pipeline");
    reset_begin();
    repeat (cycles) idle_cycle();
    reset_end();
  endtask

  // Output checks, a quarter period after the falling edge
  task automatic check_outputs();
    logic [263:0] seen;
    logic [263:0] expected;
    int block;
    int latency;

    seen = {acc_m2d2, acc_md2, acc_mrd};

    if ($isunknown(acc_valid)) begin
      fail("acc_valid unknown after reset");
      return;
    end

    // The reset clears the sums to 0, and they hold until the next block's sums
    if (in_reset && cycle >= reset_cycle + 2 && seen !== '0) begin
      fail("sums not cleared during reset");
      return;
    end
    if (hold_after_reset && !in_reset && cycle >= release_cycle + 1) begin
      if (seen !== '0) fail("sums not cleared by the reset");
      held_sums = seen;
      held_valid = 1'b1;
      hold_after_reset = 1'b0;
    end

    if (acc_valid && (in_reset ? cycle >= reset_cycle + 2 : cycle <= release_cycle + 1)) begin
      fail("acc_valid high during reset");
      return;
    end

    if (acc_valid) begin
      if (pending_block.size() == 0) begin
        fail("acc_valid with no block in the pipeline");
        return;
      end
      block = pending_block.pop_front();
      latency = int'(cycle - pending_last.pop_front());
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (latency != TILE_LATENCY) begin
        fail($sformatf("block %0d: acc_valid %0d cycles after its last beat, expected %0d", block, latency,
                       TILE_LATENCY));
      end
      expected = sums[block * 8 + int'(tile_id)];
      compare_sums(block, seen, expected);
      held_sums = seen;
      held_valid = !in_reset;
      blocks_checked++;
      return;
    end

    if (pending_block.size() != 0 && cycle - pending_last[0] > longint'(TILE_LATENCY)) begin
      fail($sformatf("block %0d: no acc_valid %0d cycles after its last beat", pending_block[0], TILE_LATENCY));
      void'(pending_block.pop_front());
      void'(pending_last.pop_front());
    end

    if (held_valid && seen !== held_sums) begin
      fail("sums changed between acc_valid pulses");
      held_sums = seen;
    end
  endtask

  task automatic compare_sums(input int block, input logic [263:0] seen, input logic [263:0] expected);
    string names [3] = '{"acc_mrd", "acc_md2", "acc_m2d2"};
    for (int field = 0; field < 3; field++) begin
      for (int slot = 0; slot < 2; slot++) begin
        logic [43:0] got;
        logic [43:0] want;
        got = seen[88 * field + 44 * slot +: 44];
        want = expected[88 * field + 44 * slot +: 44];
        if (got !== want) begin
          fail($sformatf("block %0d tile %0d: %s mask %0d is %h, expected %h", block, tile_id, names[field], slot,
                         got, want));
        end
      end
    end
  endtask

  always begin
    @(negedge clk);
    #(period_ns / 4);
    if (checking) check_outputs();
  end

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  // Watchdog
  initial begin
    #(period_ns * 10);
    wait (beat_lines > 0);
    #(period_ns * (beat_lines * 4 + 5000));
    fail("watchdog: the run did not finish");
    $error("BENCH FAIL: watchdog");
    $finish;
  end

  // Stimulus
  initial begin
    int first_line;
    int block;
    int plan_blocks [RESETS];
    int plan_delays [RESETS];
    int plan_cycles [RESETS];
    int next_reset;
    bit after_reset;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("tile_id=%d", tile_number));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("blocks=%d", block_limit));
    void'($value$plusargs("seed=%d", seed));
    tile_id = 3'(tile_number);
    random_state = 32'(seed) * 32'h9E3779B1 + 32'(tile_number) + 32'h1;

    meta[0] = 32'hFFFF_FFFF;
    meta[1] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/tile/meta.hex", meta);
    $readmemh("tests/cases/tile/beats.hex", beats);
    $readmemh("tests/cases/tile/sums.hex", sums);
    if (meta[0] == 32'hFFFF_FFFF || meta[0] > BEAT_LINES_MAX || meta[1] > BLOCKS_MAX) begin
      $error("BENCH FAIL: tile vectors missing or too large (meta %h %h)", meta[0], meta[1]);
      $finish;
    end
    blocks = int'(meta[1]);
    if (test != "play" && test != "reset") begin
      $error("BENCH FAIL: unknown test %s", test);
      $finish;
    end
    if (block_limit == 0 && test == "reset") block_limit = 48;
    if (block_limit != 0 && block_limit < blocks) blocks = block_limit;

    // Lines of the blocks to play
    beat_lines = 0;
    block = 0;
    while (block < blocks && beat_lines < int'(meta[0])) begin
      if (beats[beat_lines][96]) block++;
      beat_lines++;
    end

    // Resets of the reset test, by block. A delay of -1 pulls rst_n low at beat 12 of the block,
    // once the block before has left the pipeline, and the rest of the block is skipped. A delay of
    // k >= 0 pulls it low k cycles after the block's last beat. The internal reset is the registered
    // rst_n and clears the pipeline's valid bits, so the block's sums are lost for k up to
    // TILE_LATENCY - 2 and still come out one cycle later for TILE_LATENCY - 1.
    plan_blocks = '{4, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44};
    plan_delays = '{0, 1, -1, 2, 3, -1, 4, 5, 6, 5, 9};
    plan_cycles = '{1, 2, 1, 1, 4, 25, 1, 2, 3, 25, 1};
    next_reset = test == "reset" ? 0 : RESETS;

    repeat (16) idle_cycle();
    checking = 1'b1;
    in_reset = 1'b1;
    reset_cycle = cycle;
    repeat (4) idle_cycle();

    // First beat in the first cycle after reset
    reset_end();
    after_reset = 1'b1;
    block = 0;
    first_line = 0;
    for (int line = 0; line < beat_lines; line++) begin
      bit planned;
      bit lost;

      while (next_reset < RESETS && plan_blocks[next_reset] < block) next_reset++;
      planned = next_reset < RESETS && plan_blocks[next_reset] == block;
      if (beats[line][97]) first_line = line;

      // Mid-block
      if (planned && plan_delays[next_reset] < 0 && line - first_line == 12) begin
        pulse_reset(plan_cycles[next_reset], 1'b0);
        next_reset++;
        blocks_dropped++;
        while (!beats[line][96]) line++;
        block++;
        after_reset = 1'b1;
        continue;
      end

      if (!after_reset) stall_cycles();
      after_reset = 1'b0;

      // Around the last beat
      if (planned && plan_delays[next_reset] >= 0 && beats[line][96]) begin
        lost = plan_delays[next_reset] <= TILE_LATENCY - 2;
        if (plan_delays[next_reset] == 0) begin
          reset_begin();
          drive_beat(line, block, 1'b0);
          repeat (plan_cycles[next_reset] - 1) idle_cycle();
          reset_end();
        end else begin
          drive_beat(line, block, !lost);
          repeat (plan_delays[next_reset] - 1) idle_cycle();
          pulse_reset(plan_cycles[next_reset], !lost && plan_delays[next_reset] <= TILE_LATENCY);
        end
        if (lost) blocks_dropped++;
        next_reset++;
        after_reset = 1'b1;
        block++;
        continue;
      end

      drive_beat(line, block, 1'b1);
      if (beats[line][96]) block++;
    end
    repeat (TILE_LATENCY + 4) idle_cycle();

    if (pending_block.size() != 0) fail("blocks still in the pipeline at the end");
    if (blocks_checked + blocks_dropped != blocks) begin
      fail($sformatf("%0d blocks checked and %0d dropped of %0d", blocks_checked, blocks_dropped, blocks));
    end
    $display("tile %0d: %0d blocks checked, %0d dropped by reset, latency %0d to %0d cycles",
             tile_id, blocks_checked, blocks_dropped, latency_min, latency_max);
    $display("FIGURE tile_latency %0d", latency_max);
    if (latency_max > 7) fail("tile latency above 7 cycles");
    if (errors != 0) begin
      $error("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
