// Tile testbench

module sme_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sme_pkg::*;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_PASSES = 64;
  localparam int SLOT_PERIOD = LANES + 1;
  localparam int DRAIN_SLOTS = COLS * SLOT_PERIOD - 1;
  localparam int REPORT_LIMIT = 20;

  // A window driven at the pins in cycle T is in the lane copies in T+1 and,
  // when it is the last window, lane 0 drives its result at the west pins in T+5.
  localparam int LOAD_DELAY = 5;

  // Idle this long after a last window before its drain is checked. The drain
  // log is written at the falling edge, so the slot after the last tile must
  // lie in an earlier cycle than the check.
  localparam int SETTLE_CYCLES = LOAD_DELAY + DRAIN_SLOTS + 2;

  // tile ports
  logic                     clk;
  logic                     scan_en;
  logic                     rst_in;
  logic                     rst_out;
  logic [WIN_BITS-1:0]      win_in_data;
  logic                     win_in_valid;
  logic                     win_in_first;
  logic                     win_in_last;
  logic [WIN_BITS-1:0]      win_out_data;
  logic                     win_out_valid;
  logic                     win_out_first;
  logic                     win_out_last;
  logic                     wgt_valid;
  logic [TILE_WGT_BITS-1:0] wgt_data;
  logic [ACC_BITS-1:0]      drain_in_data;
  logic                     drain_in_valid;
  logic                     drain_in_err;
  logic [ACC_BITS-1:0]      drain_out_data;
  logic                     drain_out_valid;
  logic                     drain_out_err;
  logic [TILE_SEGMENTS-1:0] scan_e_in;
  logic [TILE_SEGMENTS-1:0] scan_e_out;
  logic [TILE_SEGMENTS-1:0] scan_w_in;
  logic [TILE_SEGMENTS-1:0] scan_w_out;

  sme_tile u_tile (
    .win_in_data     (win_in_data),
    .win_in_valid    (win_in_valid),
    .win_in_first    (win_in_first),
    .win_in_last     (win_in_last),
    .rst_in          (rst_in),
    .drain_out_data  (drain_out_data),
    .drain_out_valid (drain_out_valid),
    .drain_out_err   (drain_out_err),
    .scan_e_in       (scan_e_in),
    .scan_w_out      (scan_w_out),
    .win_out_data    (win_out_data),
    .win_out_valid   (win_out_valid),
    .win_out_first   (win_out_first),
    .win_out_last    (win_out_last),
    .rst_out         (rst_out),
    .drain_in_data   (drain_in_data),
    .drain_in_valid  (drain_in_valid),
    .drain_in_err    (drain_in_err),
    .scan_e_out      (scan_e_out),
    .scan_w_in       (scan_w_in),
    .wgt_valid       (wgt_valid),
    .wgt_data        (wgt_data),
    .clk             (clk),
    .scan_en         (scan_en)
  );

  // clock and cycle count
  int cycle;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // result bookkeeping
  int errors;
  int checks;

  task automatic expect_equal(input string what, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("  MISMATCH cycle %0d %s: got %0h, expected %0h", cycle, what, actual, expected);
      end
    end
  endtask

  // xorshift random source, fixed seed
  logic [31:0] random_state;

  function logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Pick the INT8 extremes often, since they exercise the signed corners
  function logic [7:0] random_byte();
    logic [31:0] word;
    word = random_word();
    if (word[31:28] == 4'd0) begin
      return 8'h80;
    end
    if (word[31:28] == 4'd1) begin
      return 8'h7f;
    end
    return word[7:0];
  endfunction

  function bit random_chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  // reference product of one window and one lane's weights
  function int window_product(input logic [WIN_BITS-1:0] window, input logic [LANE_WGT_BITS-1:0] weights);
    int total;
    logic [7:0] value;
    logic [3:0] position;
    total = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      value = weights[SLOT_BITS*slot +: 8];
      position = weights[SLOT_BITS*slot+8 +: 4];
      total += int'($signed(value)) * int'($signed(window[8*position +: 8]));
    end
    return total;
  endfunction

  // transaction reference, sums of aligned windows
  int txn_sum [LANES];
  int txn_result [LANES];
  int txn_last_cycle;

  // Drive one cycle at the pins, starting at a falling edge
  task automatic drive(input bit window_valid, input bit first, input bit last, input bit weight_valid);
    logic [31:0] word;
    for (int i = 0; i < WIN_BYTES; i++) begin
      win_in_data[8*i +: 8] = random_byte();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        word = random_word();
        wgt_data[LANE_WGT_BITS*lane + SLOT_BITS*slot +: SLOT_BITS] = {word[3:0], random_byte()};
      end
    end
    win_in_valid = window_valid;
    win_in_first = first;
    win_in_last = last;
    wgt_valid = weight_valid;
    if (window_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (first) begin
          txn_sum[lane] = 0;
        end
        if (weight_valid) begin
          txn_sum[lane] += window_product(win_in_data, wgt_data[LANE_WGT_BITS*lane +: LANE_WGT_BITS]);
        end
        if (last) begin
          txn_result[lane] = txn_sum[lane];
        end
      end
      if (last) begin
        txn_last_cycle = cycle;
      end
    end
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  // Drive an aligned pass with random bubbles
  task automatic aligned_pass(input int windows, input int bubble_percent);
    for (int window = 0; window < windows; window++) begin
      while (random_chance(bubble_percent)) begin
        drive(1'b0, 1'b0, 1'b0, 1'b0);
      end
      drive(1'b1, window == 0, window == windows - 1, 1'b1);
    end
  endtask

  // expected passes for the explicit drain check
  int pass_count;
  int pass_load_cycle [MAX_PASSES];
  logic [ACC_BITS-1:0] pass_result [MAX_PASSES][LANES];
  bit pass_err [MAX_PASSES];
  bit pass_downstream [MAX_PASSES];
  string pass_name [MAX_PASSES];

  task automatic record_pass(input string name, input bit expected_err);
    pass_name[pass_count] = name;
    pass_load_cycle[pass_count] = txn_last_cycle + LOAD_DELAY;
    pass_err[pass_count] = expected_err;
    pass_downstream[pass_count] = downstream_on;
    for (int lane = 0; lane < LANES; lane++) begin
      pass_result[pass_count][lane] = txn_result[lane];
    end
    pass_count++;
  endtask

  // model of the next tiles east
  // The next tile sees each window one cycle later, so its lanes drain one cycle
  // behind this tile's and every further tile adds one empty slot.
  bit                  downstream_on;
  bit                  schedule_valid [MAX_CYCLES];
  logic [ACC_BITS-1:0] schedule_data [MAX_CYCLES];
  bit                  schedule_err [MAX_CYCLES];

  always @(negedge clk) begin
    int slot;
    if (downstream_on && win_out_valid && win_out_last) begin
      for (int tile = 1; tile < COLS; tile++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          slot = (cycle + LOAD_DELAY + SLOT_PERIOD * (tile - 1) + lane) % MAX_CYCLES;
          schedule_valid[slot] = 1'b1;
          schedule_data[slot] = random_word();
          schedule_err[slot] = random_chance(12);
        end
      end
    end
    if (rst_out) begin
      for (int later = cycle + 2; later < cycle + 2 + DRAIN_SLOTS + LOAD_DELAY; later++) begin
        schedule_valid[later % MAX_CYCLES] = 1'b0;
      end
    end
    if (schedule_valid[cycle]) begin
      drain_in_valid = 1'b1;
      drain_in_data = schedule_data[cycle];
      drain_in_err = schedule_err[cycle];
    end else if (downstream_on) begin
      drain_in_valid = 1'b0;
      drain_in_data = random_word();
      drain_in_err = random_chance(50);
    end else begin
      drain_in_valid = 1'b0;
      drain_in_data = '0;
      drain_in_err = 1'b0;
    end
  end

  // drain and reset log
  bit                  log_valid [MAX_CYCLES];
  logic [ACC_BITS-1:0] log_data [MAX_CYCLES];
  bit                  log_err [MAX_CYCLES];
  bit                  log_rst_in [MAX_CYCLES];
  bit                  log_rst_out [MAX_CYCLES];

  always @(negedge clk) begin
    log_valid[cycle] = drain_out_valid;
    log_data[cycle] = drain_out_data;
    log_err[cycle] = drain_out_err;
    log_rst_out[cycle] = rst_out;
  end

  // cycle model of the tile
  logic                     model_rst;
  logic                     model_east_valid;
  logic                     model_east_first;
  logic                     model_east_last;
  logic [WIN_BITS-1:0]      model_east_data;
  logic [WIN_BITS-1:0]      model_window;
  logic [TILE_WGT_BITS-1:0] model_weights;
  logic                     model_weight_valid;
  logic [3:0]               model_valid;
  logic [3:0]               model_first;
  logic [3:0]               model_last;
  logic [3:0]               model_mismatch;
  int                       model_contribution [1:3][LANES];
  int                       model_accumulator [LANES];
  logic                     model_error [LANES];
  logic [ACC_BITS-1:0]      model_chain_data [LANES];
  logic                     model_chain_valid [LANES];
  logic                     model_chain_err [LANES];

  // Update the stages from the output end back, so each reads last cycle's value
  always @(posedge clk) begin
    int accumulator_next;
    logic load;
    load = model_valid[3] & model_last[3];
    for (int lane = 0; lane < LANES; lane++) begin
      accumulator_next = (model_first[3] ? 0 : model_accumulator[lane]) + model_contribution[3][lane];
      if (model_rst) begin
        model_chain_valid[lane] = 1'b0;
        model_chain_err[lane] = 1'b0;
      end else if (load) begin
        model_chain_data[lane] = accumulator_next;
        model_chain_valid[lane] = 1'b1;
        model_chain_err[lane] = model_error[lane] | model_mismatch[3];
      end else if (lane < LANES - 1) begin
        model_chain_data[lane] = model_chain_data[lane+1];
        model_chain_valid[lane] = model_chain_valid[lane+1];
        model_chain_err[lane] = model_chain_err[lane+1];
      end else begin
        model_chain_data[lane] = drain_in_data;
        model_chain_valid[lane] = drain_in_valid;
        model_chain_err[lane] = drain_in_err;
      end
      if (model_valid[3]) begin
        model_accumulator[lane] = accumulator_next;
      end
      if (model_rst || load) begin
        model_error[lane] = 1'b0;
      end else begin
        model_error[lane] = model_error[lane] | model_mismatch[3];
      end
    end
    for (int stage = 3; stage >= 2; stage--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        model_contribution[stage][lane] = model_contribution[stage-1][lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_valid[0] && model_weight_valid) begin
        model_contribution[1][lane] = window_product(model_window, model_weights[LANE_WGT_BITS*lane +: LANE_WGT_BITS]);
      end else begin
        model_contribution[1][lane] = 0;
      end
    end
    for (int stage = 3; stage >= 1; stage--) begin
      model_valid[stage] = model_rst ? 1'b0 : model_valid[stage-1];
      model_first[stage] = model_rst ? 1'b0 : model_first[stage-1];
      model_last[stage] = model_rst ? 1'b0 : model_last[stage-1];
      model_mismatch[stage] = model_rst ? 1'b0 : model_mismatch[stage-1];
    end
    model_valid[0] = model_rst ? 1'b0 : win_in_valid;
    model_first[0] = model_rst ? 1'b0 : win_in_first;
    model_last[0] = model_rst ? 1'b0 : win_in_last;
    model_weight_valid = model_rst ? 1'b0 : wgt_valid;
    model_mismatch[0] = model_valid[0] ^ model_weight_valid;
    if (win_in_valid) begin
      model_window = win_in_data;
    end
    if (wgt_valid) begin
      model_weights = wgt_data;
    end
    model_east_valid = model_rst ? 1'b0 : win_in_valid;
    model_east_first = model_rst ? 1'b0 : win_in_first;
    model_east_last = model_rst ? 1'b0 : win_in_last;
    if (win_in_valid) begin
      model_east_data = win_in_data;
    end
    model_rst = rst_in;
  end

  // compare every cycle
  bit checking;

  always @(negedge clk) begin
    if (checking) begin
      expect_equal("rst_out", rst_out, model_rst);
      expect_equal("win_out_valid", win_out_valid, model_east_valid);
      expect_equal("win_out_first", win_out_first, model_east_first);
      expect_equal("win_out_last", win_out_last, model_east_last);
      if (model_east_valid) begin
        expect_equal("win_out_data low", win_out_data[63:0], model_east_data[63:0]);
        expect_equal("win_out_data high", win_out_data[127:64], model_east_data[127:64]);
      end
      expect_equal("drain_out_valid", drain_out_valid, model_chain_valid[0]);
      // Error bits are reset and move with their stage, so check them in empty slots too
      expect_equal("drain_out_err", drain_out_err, model_chain_err[0]);
      if (model_chain_valid[0]) begin
        expect_equal("drain_out_data", drain_out_data, model_chain_data[0]);
      end
      expect_equal("scan outputs", {scan_e_out, scan_w_out}, '0);
    end
  end

  // Check each recorded pass's drain slot by slot
  task automatic check_passes();
    int at;
    int tile;
    int lane;
    for (int pass = 0; pass < pass_count; pass++) begin
      for (int slot = -1; slot <= DRAIN_SLOTS; slot++) begin
        at = pass_load_cycle[pass] + slot;
        expect_equal($sformatf("%s slot %0d logged", pass_name[pass], slot), at < cycle, 1'b1);
        tile = slot / SLOT_PERIOD;
        lane = slot % SLOT_PERIOD;
        if (slot < 0 || slot == DRAIN_SLOTS || lane == LANES) begin
          expect_equal($sformatf("%s empty slot %0d valid", pass_name[pass], slot), log_valid[at], 1'b0);
        end else if (tile == 0) begin
          expect_equal($sformatf("%s lane %0d valid", pass_name[pass], lane), log_valid[at], 1'b1);
          expect_equal($sformatf("%s lane %0d result", pass_name[pass], lane), log_data[at], pass_result[pass][lane]);
          expect_equal($sformatf("%s lane %0d mark", pass_name[pass], lane), log_err[at], pass_err[pass]);
        end else if (pass_downstream[pass]) begin
          expect_equal($sformatf("%s tile %0d lane %0d valid", pass_name[pass], tile, lane), log_valid[at], 1'b1);
          expect_equal($sformatf("%s tile %0d lane %0d data", pass_name[pass], tile, lane), log_data[at], schedule_data[at-SLOT_PERIOD+1]);
          expect_equal($sformatf("%s tile %0d lane %0d mark", pass_name[pass], tile, lane), log_err[at], schedule_err[at-SLOT_PERIOD+1]);
        end else begin
          expect_equal($sformatf("%s slot %0d valid", pass_name[pass], slot), log_valid[at], 1'b0);
        end
      end
    end
    pass_count = 0;
  endtask

  // Count valid drain beats in a cycle range
  function int drain_beats(input int from_cycle, input int to_cycle);
    int beats;
    beats = 0;
    for (int at = from_cycle; at < to_cycle; at++) begin
      beats += int'(log_valid[at]);
    end
    return beats;
  endfunction

  // phases
  task automatic phase_reset_start();
    rst_in = 1'b1;
    drive(1'b1, 1'b1, 1'b0, 1'b1);
    drive(1'b0, 1'b0, 1'b0, 1'b1);
    checking = 1'b1;
    for (int i = 0; i < 6; i++) begin
      drive(random_chance(50), random_chance(50), random_chance(50), random_chance(70));
    end
    rst_in = 1'b0;
    drive(1'b0, 1'b0, 1'b0, 1'b1);
  endtask

  task automatic phase_directed();
    downstream_on = 1'b0;

    // aligned, weight beats during reset ignored
    aligned_pass(6, 40);
    record_pass("aligned", 1'b0);
    idle(SETTLE_CYCLES);

    // window without its weight beat
    drive(1'b1, 1'b1, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b0, 1'b0);
    drive(1'b1, 1'b0, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b1, 1'b1);
    record_pass("missing weight", 1'b1);
    idle(SETTLE_CYCLES);

    // stray weight beat inside a pass
    drive(1'b1, 1'b1, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b0, 1'b1);
    drive(1'b0, 1'b0, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b1, 1'b1);
    record_pass("stray inside", 1'b1);
    idle(SETTLE_CYCLES);

    // stray beat after last marks the next pass, first keeps the mark
    aligned_pass(4, 0);
    record_pass("before stray", 1'b0);
    idle(3);
    drive(1'b0, 1'b0, 1'b0, 1'b1);
    idle(SETTLE_CYCLES - 4);
    aligned_pass(4, 20);
    record_pass("after stray", 1'b1);
    idle(SETTLE_CYCLES);
    aligned_pass(4, 20);
    record_pass("mark cleared", 1'b0);
    idle(SETTLE_CYCLES);

    // weights one cycle late
    drive(1'b1, 1'b1, 1'b0, 1'b0);
    drive(1'b1, 1'b0, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b1, 1'b1);
    record_pass("late weights", 1'b1);
    drive(1'b0, 1'b0, 1'b0, 1'b1);
    idle(SETTLE_CYCLES - 1);
    aligned_pass(3, 0);
    record_pass("after late weights", 1'b1);
    idle(SETTLE_CYCLES);

    // last window without its weight beat
    drive(1'b1, 1'b1, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b0, 1'b1);
    drive(1'b1, 1'b0, 1'b1, 1'b0);
    record_pass("missing last weight", 1'b1);
    idle(SETTLE_CYCLES);

    // single window pass
    drive(1'b1, 1'b1, 1'b1, 1'b1);
    record_pass("single window", 1'b0);
    idle(SETTLE_CYCLES);

    check_passes();
  endtask

  task automatic phase_full_passes();
    downstream_on = 1'b1;
    idle(8);

    // back-to-back passes of 64 windows, the drain hidden behind the next pass
    aligned_pass(64, 0);
    record_pass("full pass 0", 1'b0);
    aligned_pass(64, 10);
    record_pass("full pass 1", 1'b0);
    for (int window = 0; window < 64; window++) begin
      drive(1'b1, window == 0, window == 63, window != 30);
    end
    record_pass("full pass 2", 1'b1);
    aligned_pass(64, 0);
    record_pass("full pass 3", 1'b0);
    idle(SETTLE_CYCLES);

    check_passes();
  endtask

  task automatic phase_reset_traffic();
    int reset_cycle;
    int load_cycle;

    // reset in mid-pass with a pending mark
    for (int window = 0; window < 40; window++) begin
      drive(1'b1, window == 0, 1'b0, window != 20);
    end
    reset_cycle = cycle;
    rst_in = 1'b1;
    for (int i = 0; i < 4; i++) begin
      drive(1'b1, random_chance(50), random_chance(50), random_chance(50));
    end
    rst_in = 1'b0;
    drive(1'b1, 1'b0, 1'b1, 1'b0);
    aligned_pass(8, 20);
    record_pass("after reset", 1'b0);
    idle(SETTLE_CYCLES);
    for (int at = reset_cycle - 2; at < reset_cycle + 8; at++) begin
      expect_equal("rst_out one cycle after rst_in", log_rst_out[at+1], log_rst_in[at]);
    end
    expect_equal("rst_out pulse length", int'(log_rst_out[reset_cycle+1]) + int'(log_rst_out[reset_cycle+4]) + int'(log_rst_out[reset_cycle+5]), 2);
    expect_equal("drain beats after reset", drain_beats(reset_cycle, pass_load_cycle[0]), 0);
    check_passes();

    // reset while a pass drains
    aligned_pass(10, 0);
    load_cycle = txn_last_cycle + LOAD_DELAY;
    while (cycle < load_cycle + 3) begin
      drive(1'b0, 1'b0, 1'b0, 1'b0);
    end
    reset_cycle = cycle;
    rst_in = 1'b1;
    idle(2);
    rst_in = 1'b0;
    idle(2);
    aligned_pass(5, 0);
    record_pass("after drain reset", 1'b0);
    for (int lane = 0; lane < 5; lane++) begin
      expect_equal("drain before reset valid", log_valid[load_cycle+lane], 1'b1);
    end
    expect_equal("drain beats cut by reset", drain_beats(reset_cycle + 2, txn_last_cycle + LOAD_DELAY), 0);
    idle(SETTLE_CYCLES);
    check_passes();
  endtask

  // Accumulators have no reset, so a pass that goes on without first after a
  // reset adds to the value they held before it
  task automatic phase_reset_resume();
    int reset_cycle;
    int resume_cycle;
    downstream_on = 1'b0;
    for (int length = 1; length <= 3; length++) begin
      // pass in flight with a mark pending
      drive(1'b1, 1'b1, 1'b0, 1'b1);
      drive(1'b1, 1'b0, 1'b0, 1'b0);
      for (int window = 0; window < 6; window++) begin
        drive(1'b1, 1'b0, 1'b0, 1'b1);
      end

      // reset in traffic
      reset_cycle = cycle;
      rst_in = 1'b1;
      repeat (length) begin
        drive(1'b1, random_chance(50), random_chance(50), 1'b1);
      end
      rst_in = 1'b0;

      // let every drain stage shift out its reset error bit
      idle(LANES + 4);

      // go on with the pass, last window without first
      resume_cycle = cycle;
      drive(1'b1, 1'b0, 1'b1, 1'b1);
      idle(SETTLE_CYCLES);
      expect_equal("drain beats between the reset and the resumed pass", drain_beats(reset_cycle, resume_cycle), 0);
      expect_equal("results of the resumed pass", drain_beats(resume_cycle, cycle), LANES);
    end
  endtask

  task automatic phase_random(input int cycles);
    int end_cycle;
    int windows;
    int reset_cycles;
    int next_report;
    end_cycle = cycle + cycles;
    next_report = cycle + 1000;
    downstream_on = 1'b1;
    while (cycle < end_cycle) begin
      if (random_chance(2)) begin
        reset_cycles = 1 + int'(random_word() % 4);
        rst_in = 1'b1;
        repeat (reset_cycles) begin
          drive(random_chance(50), random_chance(50), random_chance(50), random_chance(50));
        end
        rst_in = 1'b0;
        drive(random_chance(50), random_chance(50), random_chance(50), random_chance(50));
      end
      windows = 1 + int'(random_word() % 12);
      for (int window = 0; window < windows; window++) begin
        while (random_chance(30)) begin
          drive(1'b0, random_chance(20), random_chance(20), random_chance(4));
        end
        drive(1'b1, window == 0, window == windows - 1, !random_chance(4));
      end
      if (random_chance(30)) begin
        idle(int'(random_word() % 60));
      end
      if (cycle >= next_report) begin
        $display("[tile bench] random traffic, cycle %0d, %0d checks, %0d errors", cycle, checks, errors);
        next_report += 1000;
      end
    end
    idle(SETTLE_CYCLES);
  endtask

  // Sample rst_in at the rising edge, where the stimulus holds it stable
  always @(posedge clk) begin
    log_rst_in[cycle] = rst_in;
  end

  // main sequence
  initial begin
    random_state = 32'h2f6e_2b1d;
    errors = 0;
    checks = 0;
    pass_count = 0;
    checking = 1'b0;
    downstream_on = 1'b0;
    scan_en = 1'b0;
    scan_e_in = '0;
    scan_w_in = '0;
    rst_in = 1'b1;
    win_in_data = '0;
    win_in_valid = 1'b0;
    win_in_first = 1'b0;
    win_in_last = 1'b0;
    wgt_valid = 1'b0;
    wgt_data = '0;
    @(negedge clk);

    $display("[tile bench] reset at start");
    phase_reset_start();

    $display("[tile bench] directed passes and alignment marks, cycle %0d", cycle);
    phase_directed();
    $display("[tile bench] %0d checks, %0d errors", checks, errors);

    $display("[tile bench] full passes of 64 windows with downstream drain, cycle %0d", cycle);
    phase_full_passes();
    $display("[tile bench] %0d checks, %0d errors", checks, errors);

    $display("[tile bench] reset in traffic, cycle %0d", cycle);
    phase_reset_traffic();
    $display("[tile bench] %0d checks, %0d errors", checks, errors);

    $display("[tile bench] pass resumed after a reset, cycle %0d", cycle);
    phase_reset_resume();
    $display("[tile bench] %0d checks, %0d errors", checks, errors);

    $display("[tile bench] random traffic, cycle %0d", cycle);
    phase_random(6000);

    if (errors == 0 && checks > 0) begin
      $display("[tile bench] %0d checks in %0d cycles", checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("[tile bench] %0d errors in %0d checks", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // time limit
  initial begin
    #(MAX_CYCLES - 10);
    $display("[tile bench] time limit reached at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
