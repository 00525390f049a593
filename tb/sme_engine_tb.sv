// Juneberry-SME engine testbench

`timescale 1ns/1ps

module sme_engine_tb;

  import sme_pkg::*;

  localparam int WGT_BITS = TILES * TILE_WGT_BITS;
  localparam int RING = 64;
  localparam int PASS_SLOTS = 64;
  localparam int WINDOW_SLOTS = 8192;
  localparam int DONE_SLOTS = 4096;
  localparam int GOLDEN_WINDOWS = 4096;

  // data patterns
  localparam int DATA_UNIFORM = 0;
  localparam int DATA_SMALL = 1;
  localparam int DATA_EXTREME = 2;
  localparam int DATA_MAXIMUM = 3;
  localparam int DATA_PLAN = 4;

  // weight faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_LATE = 1;
  localparam int FAULT_MISSING = 2;

  // engine ports
  logic clk;
  logic rst_n;
  logic win_valid;
  logic win_ready;
  logic [WIN_BITS-1:0] win_data;
  logic win_issue;
  logic res_valid;
  logic res_ready;
  logic [15:0] res_data;
  logic res_last;
  logic [TILES-1:0] wgt_valid;
  logic [WGT_BITS-1:0] wgt_data;
  logic pclk;
  logic presetn;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  sme_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .win_valid (win_valid),
    .win_ready (win_ready),
    .win_data  (win_data),
    .win_issue (win_issue),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .wgt_valid (wgt_valid),
    .wgt_data  (wgt_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "apb_driver.svh"

  // loop bounds held in variables so that the model loops stay rolled
  int tile_count;
  int lane_count;
  int slot_count;
  int byte_count;
  int word_count;
  int ring_size;

  // run settings
  string test_name;
  int seed;
  real period_ns = 0.0;
  real pclk_offset_ns = 0.0;
  real drive_delay_ns = 0.1;
  int errors = 0;
  bit finished = 1'b0;
  real watchdog_us = 0.0;

  // random streams
  longint unsigned traffic_state;
  longint unsigned test_state;

  // traffic controls
  int window_mode;
  int window_percent;
  bit offer_all;
  int ready_mode;
  int ready_percent;
  longint ready_stall_until;
  int data_mode;
  bit latency_bound_check;
  longint latency_from;
  int latency_worst;
  int reserved_worst;
  bit golden_mode;
  int golden_limit;
  int window_limit;

  // Row sums that DATA_PLAN places in the first window of each pass
  int plan_value [TILES][LANES];

  // configuration views
  int shadow_ctrl;
  int shadow_pass_len;
  int shadow_scale;
  int shadow_shift;
  int run_pass_len;
  int run_scale;
  int run_shift;
  real ctrl_zero_time;
  bit disabled_confirmed;

  // weight fault requests
  int fault_kind;
  int fault_tile;
  int fault_window;
  bit stray_request;
  int stray_tile;

  // core reset tracking
  longint cycle;
  int low_edges;
  int high_edges;
  int last_low;
  longint rise_cycle;
  bit reset_sure;
  bit reset_maybe;
  bit reset_seen;

  // APB reset tracking
  int apb_low_edges;
  int apb_high_edges;
  int apb_last_low;
  bit apb_reset_sure;
  bit apb_reset_seen;
  real presetn_fall_time;
  real presetn_rise_time;
  real rst_fall_time;

  // window bookkeeping
  logic [WIN_BITS-1:0] window_store [WINDOW_SLOTS];
  int accepted_ids [$];
  longint accepted_cycles [$];
  int next_window_id;
  int accepted_total;
  int issued_total;
  longint last_issue_cycle;
  bit window_pending;
  logic [WIN_BITS-1:0] pending_data;

  // issue ring by cycle
  bit issue_valid [RING];
  int issue_id [RING];
  int issue_pass [RING];
  bit issue_first [RING];
  bit issue_last [RING];

  // weight drive ring by cycle
  logic [TILES-1:0] drive_valid [RING];
  logic [TILES-1:0] drive_lock [RING];
  logic [TILE_WGT_BITS-1:0] drive_data [RING][TILES];

  // pass records
  int pass_len_of [PASS_SLOTS];
  int pass_scale_of [PASS_SLOTS];
  int pass_shift_of [PASS_SLOTS];
  int pass_result [PASS_SLOTS][TILES][LANES];
  bit pass_error [PASS_SLOTS][TILES];
  int pass_done_mask [PASS_SLOTS];
  int passes_started;
  bit pass_open;
  int open_pass;
  int open_count;

  // tile model state
  int tile_acc [TILES][LANES];
  bit tile_err [TILES];

  // result stream state
  int result_pass;
  int result_beat;
  int passes_done;
  bit previous_valid;
  bit previous_ready;
  logic [15:0] previous_data;
  logic previous_last;
  int golden_beat;

  // completed passes
  real done_time [DONE_SLOTS];
  longint done_cycle [DONE_SLOTS];
  bit done_error [DONE_SLOTS];
  bit done_sat [DONE_SLOTS];
  bit done_ambiguous [DONE_SLOTS];
  int count_first_index;
  real ambiguous_until;
  real align_clear_time;
  real sat_clear_time;
  int sat_blamed;

  // golden data
  int golden_config [4];
  logic [WIN_BITS:0] golden_windows [GOLDEN_WINDOWS];
  logic [TILE_WGT_BITS:0] golden_weights [GOLDEN_WINDOWS*TILES];
  logic [16:0] golden_results [GOLDEN_WINDOWS];
  int golden_passes;

  // APB requests and responses
  bit request_pending = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  int request_expect_error;
  bit request_check;
  logic [31:0] request_expected;
  bit request_at_edge;
  bit request_allow_waits;
  logic [31:0] response_data;
  logic response_error;
  real apb_start_time;
  real apb_done_time;
  real anchor_time;

  // error reporting
  function automatic void fail(string message);
    errors = errors + 1;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors >= 10) begin
      stop_run("too many errors");
    end
  endfunction

  // end the run at once, for a hang or an error flood
  function automatic void stop_run(string message);
    $display("[%0.1f ns] ERROR %s, run stopped", $realtime, message);
    finished = 1'b1;
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // xorshift generators
  function automatic longint unsigned traffic_random();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 7);
    traffic_state = traffic_state ^ (traffic_state << 17);
    return traffic_state;
  endfunction

  function automatic longint unsigned test_random();
    test_state = test_state ^ (test_state << 13);
    test_state = test_state ^ (test_state >> 7);
    test_state = test_state ^ (test_state << 17);
    return test_state;
  endfunction

  function automatic int traffic_below(int limit);
    return int'(traffic_random() % longint'(limit));
  endfunction

  function automatic int test_below(int limit);
    return int'(test_random() % longint'(limit));
  endfunction

  // random operands
  function automatic logic [7:0] random_byte();
    int choice;
    case (data_mode)
      DATA_SMALL: begin
        choice = traffic_below(7) - 3;
        return choice[7:0];
      end
      DATA_EXTREME: return traffic_below(2) == 0 ? 8'h7F : 8'h80;
      DATA_MAXIMUM: return 8'h80;
      DATA_PLAN: return 8'h01;
      default: return traffic_random() >> 20;
    endcase
  endfunction

  function automatic logic [WIN_BITS-1:0] random_window();
    logic [WIN_BITS-1:0] window;
    for (int i = 0; i < byte_count; i++) begin
      window[8*i +: 8] = random_byte();
    end
    return window;
  endfunction

  function automatic logic [TILE_WGT_BITS-1:0] random_bits();
    logic [TILE_WGT_BITS-1:0] bits;
    for (int i = 0; i < word_count; i++) begin
      bits[32*i +: 32] = traffic_random() >> 16;
    end
    return bits;
  endfunction

  function automatic logic [TILE_WGT_BITS-1:0] random_slice();
    logic [TILE_WGT_BITS-1:0] slice;
    slice = random_bits();
    if (data_mode != DATA_UNIFORM) begin
      for (int k = 0; k < lane_count * slot_count; k++) begin
        slice[SLOT_BITS*k +: 8] = random_byte();
      end
    end
    return slice;
  endfunction

  // Build a planned slice. Every activation is 1, so each row's sum is the sum of its slot values.
  function automatic logic [TILE_WGT_BITS-1:0] plan_slice(int tile, bit first);
    logic [TILE_WGT_BITS-1:0] slice;
    int rest;
    int part;
    slice = random_bits();
    for (int lane = 0; lane < lane_count; lane++) begin
      rest = first ? plan_value[tile][lane] : 0;
      for (int s = 0; s < slot_count; s++) begin
        part = rest > 127 ? 127 : (rest < -128 ? -128 : rest);
        rest = rest - part;
        slice[LANE_WGT_BITS*lane + SLOT_BITS*s +: 8] = part[7:0];
      end
      if (rest != 0) begin
        fail($sformatf("planned sum %0d of tile %0d lane %0d does not fit one window", plan_value[tile][lane], tile, lane));
      end
    end
    return slice;
  endfunction

  // set every planned row sum, then single rows by tile row, column and lane
  function automatic void plan_all(int row0_value, int row1_value);
    for (int t = 0; t < tile_count; t++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        plan_value[t][lane] = (t < COLS) ? row0_value : row1_value;
      end
    end
  endfunction

  function automatic void plan_row(int row, int column, int lane, int value);
    plan_value[row * COLS + column][lane] = value;
  endfunction

  // set beat n of both tile rows to first + step * n
  function automatic void plan_ramp(int first, int step);
    for (int n = 0; n < BEATS; n++) begin
      plan_row(0, n / LANES, n % LANES, first + step * n);
      plan_row(1, n / LANES, n % LANES, first + step * n);
    end
  endfunction

  // reference arithmetic
  function automatic int lane_sum(logic [TILE_WGT_BITS-1:0] slice, int lane, logic [WIN_BITS-1:0] window);
    int sum;
    logic [SLOT_BITS-1:0] slot;
    logic [7:0] activation;
    sum = 0;
    for (int s = 0; s < slot_count; s++) begin
      slot = slice[LANE_WGT_BITS*lane + SLOT_BITS*s +: SLOT_BITS];
      activation = window[8*slot[11:8] +: 8];
      sum = sum + int'($signed(slot[7:0])) * int'($signed(activation));
    end
    return sum;
  endfunction

  // shifted and rounded, before saturation
  function automatic longint rounded(int value, int scale, int shift);
    longint product;
    longint quotient;
    longint remainder;
    longint half;
    product = longint'(value) * longint'(scale);
    if (shift == 0) begin
      quotient = product;
    end else begin
      quotient = product >>> shift;
      remainder = product - (quotient <<< shift);
      half = longint'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 1;
      end
    end
    return quotient;
  endfunction

  function automatic logic [7:0] requantize(int value, int scale, int shift);
    longint quotient;
    quotient = rounded(value, scale, shift);
    if (quotient > 127) quotient = 127;
    if (quotient < -128) quotient = -128;
    return quotient[7:0];
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    wait (pclk_offset_ns > 0.0);
    #(pclk_offset_ns);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // reset the model after a core reset
  task automatic flush_core();
    accepted_ids.delete();
    accepted_cycles.delete();
    accepted_total = 0;
    issued_total = 0;
    last_issue_cycle = -100;
    for (int i = 0; i < ring_size; i++) begin
      issue_valid[i] = 1'b0;
    end
    pass_open = 1'b0;
    open_count = 0;
    result_pass = passes_started;
    result_beat = 0;
    for (int t = 0; t < tile_count; t++) begin
      tile_err[t] = 1'b0;
    end
  endtask

  // window issue
  task automatic take_issue(longint now);
    int id;
    longint handshake;
    int slot;
    int tile_column;
    int target;
    int reserved;
    logic [TILE_WGT_BITS-1:0] slice;

    if (accepted_ids.size() == 0) begin
      fail("win_issue high with no accepted window waiting");
      return;
    end
    id = accepted_ids.pop_front();
    handshake = accepted_cycles.pop_front();
    issued_total = issued_total + 1;

    // open a pass
    if (!pass_open) begin
      reserved = BEATS * (passes_started - result_pass) - result_beat;
      if (reserved > reserved_worst) begin
        reserved_worst = reserved;
      end
      if (reserved + BEATS > FIFO_DEPTH) begin
        fail($sformatf("pass started with %0d result beats still reserved (credit overflow)", reserved));
      end
      if (disabled_confirmed) begin
        fail("pass started after the engine reported disabled and idle");
      end
      pass_open = 1'b1;
      open_pass = passes_started;
      open_count = 0;
      passes_started = passes_started + 1;
      slot = open_pass % PASS_SLOTS;
      pass_len_of[slot] = run_pass_len;
      pass_scale_of[slot] = run_scale;
      pass_shift_of[slot] = run_shift;
      pass_done_mask[slot] = 0;
      if (now < handshake + 1) begin
        fail("window issued before it was accepted");
      end
    end else begin
      if (now != ((handshake + 1 > last_issue_cycle + 1) ? handshake + 1 : last_issue_cycle + 1)) begin
        fail($sformatf("window %0d accepted in cycle %0d issued in cycle %0d, previous issue %0d (active pass must issue every available window)",
                       id, handshake, now, last_issue_cycle));
      end
    end
    // Windows that wait for the enable to arrive are a stall, so the bound starts at the first issue
    if (latency_bound_check && latency_from < 0) begin
      latency_from = now;
    end
    if (latency_bound_check && handshake >= latency_from && now - handshake > latency_worst) begin
      latency_worst = int'(now - handshake);
    end
    if (latency_bound_check && handshake >= latency_from && now - handshake > 2) begin
      fail($sformatf("window %0d took %0d cycles from handshake to win_issue", id, now - handshake));
    end

    // tag the window
    slot = int'(now % RING);
    issue_valid[slot] = 1'b1;
    issue_id[slot] = id;
    issue_pass[slot] = open_pass;
    issue_first[slot] = (open_count == 0);
    open_count = open_count + 1;
    issue_last[slot] = (open_count == pass_len_of[open_pass % PASS_SLOTS]);
    if (issue_last[slot]) begin
      pass_open = 1'b0;
    end
    last_issue_cycle = now;

    // schedule weight beats at t + 2 + c
    for (int t = 0; t < tile_count; t++) begin
      tile_column = t % COLS;
      target = int'((now + 2 + tile_column) % RING);
      if (golden_mode) begin
        slice = golden_weights[id * TILES + t][TILE_WGT_BITS-1:0];
      end else if (data_mode == DATA_PLAN) begin
        slice = plan_slice(t, issue_first[slot]);
      end else begin
        slice = random_slice();
      end
      if (fault_kind != FAULT_NONE && fault_window == id && fault_tile == t) begin
        if (fault_kind == FAULT_LATE) begin
          target = int'((now + 3 + tile_column) % RING);
          drive_valid[target][t] = 1'b1;
          drive_lock[target][t] = 1'b1;
          drive_data[target][t] = slice;
          note($sformatf("weight beat of window %0d for tile %0d driven one cycle late", id, t));
        end else begin
          note($sformatf("weight beat of window %0d for tile %0d left out", id, t));
        end
        fault_kind = FAULT_NONE;
      end else if (!drive_lock[target][t]) begin
        drive_valid[target][t] = 1'b1;
        drive_data[target][t] = slice;
      end
    end
  endtask

  // tile lanes, cycle by cycle
  task automatic model_tiles(longint now);
    int source;
    int drive_slot;
    int tile_column;
    int slot;
    int id;
    int sum;
    int base;
    bit window;
    bit weight;
    bit mismatch;

    drive_slot = int'((now - 1 + RING) % RING);
    for (int t = 0; t < tile_count; t++) begin
      tile_column = t % COLS;
      if (!rst_n || now <= rise_cycle + 4 + tile_column) begin
        tile_err[t] = 1'b0;
        continue;
      end
      source = int'((now - 3 - tile_column + RING) % RING);
      window = issue_valid[source];
      weight = drive_valid[drive_slot][t];
      mismatch = window ^ weight;
      if (window) begin
        id = issue_id[source];
        slot = issue_pass[source] % PASS_SLOTS;
        for (int lane = 0; lane < lane_count; lane++) begin
          sum = weight ? lane_sum(drive_data[drive_slot][t], lane, window_store[id % WINDOW_SLOTS]) : 0;
          base = issue_first[source] ? 0 : tile_acc[t][lane];
          tile_acc[t][lane] = base + sum;
          if (issue_last[source]) begin
            pass_result[slot][t][lane] = tile_acc[t][lane];
          end
        end
        if (issue_last[source]) begin
          pass_error[slot][t] = tile_err[t] | mismatch;
          pass_done_mask[slot] = pass_done_mask[slot] | (1 << t);
          tile_err[t] = 1'b0;
        end else begin
          tile_err[t] = tile_err[t] | mismatch;
        end
      end else begin
        tile_err[t] = tile_err[t] | mismatch;
      end
    end
  endtask

  // result beat check
  task automatic take_result(longint now, logic [15:0] data, logic last);
    int slot;
    int row0_tile;
    int row1_tile;
    int lane;
    logic [15:0] expected;
    bit any_error;
    bit any_sat;
    longint value;
    string mark_text;

    if (result_pass >= passes_started) begin
      fail($sformatf("result beat %h with no pass in flight", data));
      return;
    end
    slot = result_pass % PASS_SLOTS;
    row0_tile = result_beat / LANES;
    row1_tile = COLS + result_beat / LANES;
    lane = result_beat % LANES;
    if (((pass_done_mask[slot] >> row0_tile) & 1) == 0 || ((pass_done_mask[slot] >> row1_tile) & 1) == 0) begin
      fail($sformatf("pass %0d beat %0d left before its last window reached the tiles", result_pass, result_beat));
    end
    expected[7:0] = requantize(pass_result[slot][row0_tile][lane], pass_scale_of[slot], pass_shift_of[slot]);
    expected[15:8] = requantize(pass_result[slot][row1_tile][lane], pass_scale_of[slot], pass_shift_of[slot]);
    if (data !== expected) begin
      fail($sformatf("pass %0d beat %0d res_data %h, expected %h (sums %0d %0d, scale %0d, shift %0d)",
                     result_pass, result_beat, data, expected, pass_result[slot][row0_tile][lane],
                     pass_result[slot][row1_tile][lane], pass_scale_of[slot], pass_shift_of[slot]));
    end
    if (last !== (result_beat == BEATS - 1)) begin
      fail($sformatf("pass %0d beat %0d res_last %b", result_pass, result_beat, last));
    end
    if (golden_mode) begin
      if (golden_beat >= golden_passes * BEATS) begin
        fail("more result beats than golden_res.hex holds");
      end else if (data !== golden_results[golden_beat][15:0]) begin
        fail($sformatf("golden beat %0d res_data %h, golden_res.hex %h", golden_beat, data, golden_results[golden_beat][15:0]));
      end
      golden_beat = golden_beat + 1;
    end
    result_beat = result_beat + 1;
    if (result_beat == BEATS) begin
      any_error = 1'b0;
      for (int t = 0; t < tile_count; t++) begin
        any_error = any_error | pass_error[slot][t];
      end

      // Find rows whose rounded value lies outside the INT8 range
      any_sat = 1'b0;
      for (int t = 0; t < tile_count; t++) begin
        for (int l = 0; l < lane_count; l++) begin
          value = rounded(pass_result[slot][t][l], pass_scale_of[slot], pass_shift_of[slot]);
          if (value > 127 || value < -128) begin
            any_sat = 1'b1;
          end
        end
      end

      done_time[passes_done % DONE_SLOTS] = $realtime;
      done_cycle[passes_done % DONE_SLOTS] = now;
      done_error[passes_done % DONE_SLOTS] = any_error;
      done_sat[passes_done % DONE_SLOTS] = any_sat;
      done_ambiguous[passes_done % DONE_SLOTS] = !presetn || $realtime <= ambiguous_until;
      passes_done = passes_done + 1;
      result_pass = result_pass + 1;
      result_beat = 0;
      mark_text = {any_error ? ", alignment mark" : "", any_sat ? ", saturation" : ""};
      note($sformatf("pass %0d complete (%0d windows, scale %0d, shift %0d%0s)", passes_done - 1,
                     pass_len_of[slot], pass_scale_of[slot], pass_shift_of[slot], mark_text));
    end
  endtask

  // core clock step
  task automatic clock_step();
    longint now;
    bit ready_seen;
    bit issue_seen;
    bit valid_seen;
    logic [15:0] data_seen;
    logic last_seen;
    bit offer;
    bit take_ready;
    int skid_count;
    int drive_slot;
    logic [WGT_BITS-1:0] weights;
    logic [TILES-1:0] weight_valid;

    cycle = cycle + 1;
    now = cycle;

    // reset pin history
    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      if (low_edges > 0) begin
        rise_cycle = now;
        last_low = low_edges;
      end
      low_edges = 0;
      high_edges = high_edges + 1;
    end
    reset_sure = (!rst_n && low_edges >= 3) || (rst_n && high_edges <= 1 && last_low >= 3);
    reset_maybe = (!rst_n && low_edges >= 2) || (rst_n && high_edges <= 2 && last_low >= 2);
    if (reset_sure) begin
      reset_seen = 1'b1;
    end

    // outputs of this cycle
    ready_seen = win_ready;
    issue_seen = win_issue;
    valid_seen = res_valid;
    data_seen = res_data;
    last_seen = res_last;

    if (reset_seen && scan_out !== '0) begin
      fail($sformatf("scan_out %h while scan_en is 0", scan_out));
    end

    // ports closed during reset
    if (reset_sure && ready_seen !== 1'b0) begin
      fail("win_ready high during the internal core reset");
    end
    if (reset_sure && valid_seen !== 1'b0) begin
      fail("res_valid high during the internal core reset");
    end
    if (((!rst_n && low_edges >= 4) || (rst_n && high_edges <= 1 && last_low >= 4)) && issue_seen !== 1'b0) begin
      fail("win_issue high during the internal core reset");
      issue_seen = 1'b0;
    end

    if (!rst_n && low_edges == 3) begin
      flush_core();
    end

    // Judge no output before the first reset has acted, and ignore the issue register once a reset may have reached it
    if (issue_seen === 1'b1 && reset_seen && !(!rst_n && low_edges >= 2)) begin
      take_issue(now);
    end else if ($isunknown(issue_seen) && reset_seen) begin
      fail("win_issue unknown");
    end

    // skid buffer occupancy
    if (reset_seen && rst_n && high_edges >= 4) begin
      skid_count = accepted_total - issued_total;
      if (skid_count < 0 || skid_count > 2) begin
        fail($sformatf("skid buffer would hold %0d windows", skid_count));
      end
      if (ready_seen !== (skid_count < 2)) begin
        fail($sformatf("win_ready %b with %0d windows in the skid buffer", ready_seen, skid_count));
      end
    end

    model_tiles(now);

    // retire the previous drive slot
    drive_slot = int'((now - 1 + RING) % RING);
    drive_valid[drive_slot] = '0;
    drive_lock[drive_slot] = '0;
    issue_valid[int'((now - 12 + RING) % RING)] = 1'b0;

    // window offer
    if (window_pending) begin
      offer = 1'b1;
    end else begin
      case (window_mode)
        1: offer = 1'b1;
        2: offer = traffic_below(100) < window_percent;
        default: offer = 1'b0;
      endcase
      if (offer_all) begin
        offer = 1'b1;
      end
      if (golden_mode && next_window_id >= golden_limit) begin
        offer = 1'b0;
      end
      if (window_limit >= 0 && next_window_id >= window_limit) begin
        offer = 1'b0;
      end
      if (offer) begin
        pending_data = golden_mode ? golden_windows[next_window_id][WIN_BITS-1:0] : random_window();
      end
    end

    // result back-pressure
    case (ready_mode)
      1: take_ready = traffic_below(100) < ready_percent;
      default: take_ready = 1'b1;
    endcase
    if (now < ready_stall_until) begin
      take_ready = 1'b0;
    end

    // weight beats for this cycle
    drive_slot = int'(now % RING);
    weight_valid = drive_valid[drive_slot];
    for (int t = 0; t < tile_count; t++) begin
      weights[TILE_WGT_BITS*t +: TILE_WGT_BITS] = weight_valid[t] ? drive_data[drive_slot][t] : random_bits();
    end
    if (stray_request) begin
      weight_valid[stray_tile] = 1'b1;
      drive_valid[drive_slot][stray_tile] = 1'b1;
      drive_data[drive_slot][stray_tile] = weights[TILE_WGT_BITS*stray_tile +: TILE_WGT_BITS];
      stray_request = 1'b0;
      note($sformatf("stray weight beat on tile %0d", stray_tile));
    end

    // window handshake
    if (offer && ready_seen === 1'b1) begin
      window_store[next_window_id % WINDOW_SLOTS] = pending_data;
      accepted_ids.push_back(next_window_id);
      accepted_cycles.push_back(now);
      accepted_total = accepted_total + 1;
      next_window_id = next_window_id + 1;
      window_pending = 1'b0;
    end else begin
      window_pending = offer;
    end

    // result handshake and hold rules
    if (previous_valid && !previous_ready && !reset_maybe && reset_seen) begin
      if (valid_seen !== 1'b1) begin
        fail("res_valid dropped without a handshake");
      end else if (data_seen !== previous_data || last_seen !== previous_last) begin
        fail("res_data or res_last changed while res_valid waited for res_ready");
      end
    end
    if (valid_seen === 1'b1 && take_ready && reset_seen) begin
      take_result(now, data_seen, last_seen);
    end else if ($isunknown(valid_seen) && reset_seen && !reset_maybe) begin
      fail("res_valid unknown");
    end
    previous_valid = (valid_seen === 1'b1);
    previous_ready = take_ready;
    previous_data = data_seen;
    previous_last = last_seen;

    // drive the pins for this cycle
    win_valid = offer;
    win_data = offer ? pending_data : random_window();
    res_ready = take_ready;
    wgt_valid = weight_valid;
    wgt_data = weights;
    scan_in = traffic_random() >> 30;
  endtask

  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      if (!finished) begin
        clock_step();
      end
    end
  end

  // APB clock monitor
  initial begin
    forever begin
      @(posedge pclk);
      #0.5;
      if (!presetn) begin
        apb_low_edges = apb_low_edges + 1;
        apb_high_edges = 0;
      end else begin
        if (apb_low_edges > 0) begin
          apb_last_low = apb_low_edges;
        end
        apb_low_edges = 0;
        apb_high_edges = apb_high_edges + 1;
      end
      apb_reset_sure = (!presetn && apb_low_edges >= 3) || (presetn && apb_high_edges <= 1 && apb_last_low >= 3);
      if (apb_reset_sure) begin
        apb_reset_seen = 1'b1;
        if (pready !== 1'b0) begin
          fail("pready high during the internal APB reset");
        end
      end
    end
  end

  // watchdog
  initial begin
    real limit_us;
    wait (period_ns > 0.0);
    limit_us = watchdog_us;
    #(limit_us * 1000.0);
    stop_run($sformatf("watchdog: run not finished after %0.1f us", limit_us));
  end

  // APB server, the only process that drives the APB pins
  initial begin
    forever begin
      wait (request_pending === 1'b1);
      serve_request();
      request_pending = 1'b0;
    end
  end

  task automatic serve_request();
    int waits;
    if (request_at_edge) begin
      apb_edge();
    end
    apb_setup(request_write, request_address, request_write ? request_data : 32'(test_random()));
    apb_start_time = $realtime;
    if (request_at_edge && presetn && !apb_reset_sure && pready !== 1'b0) begin
      fail("pready high in the setup cycle");
    end
    apb_access(response_data, response_error, waits);
    if (waits > APB_WAIT_LIMIT) begin
      stop_run($sformatf("APB access to %h never completed", request_address));
    end
    apb_done_time = $realtime;
    apb_release();

    // Randomize the idle address and data
    paddr = 12'(test_random());
    pwdata = 32'(test_random());

    // Expect one wait state, since pready is low in the first access cycle and high in the second
    if (!request_allow_waits && waits != 1) begin
      fail($sformatf("APB access to %h took %0d wait states, expected exactly one", request_address, waits));
    end
    judge_response();
  endtask

  // response rules
  function automatic void judge_response();
    bit mapped;
    mapped = request_address inside {REG_CTRL, REG_PASS_LEN, REG_RQ_SCALE, REG_RQ_SHIFT, REG_STATUS, REG_PASS_COUNT};
    if (request_expect_error != 2 && response_error !== request_expect_error[0]) begin
      fail($sformatf("%s %h at %h: pslverr %b, expected %0d", request_write ? "write" : "read", request_data,
                     request_address, response_error, request_expect_error));
    end
    if (!mapped && !request_write && response_data !== 32'h0) begin
      fail($sformatf("read of unmapped %h returned %h", request_address, response_data));
    end
    if (request_write && response_error === 1'b0) begin
      accept_write(request_address, request_data);
    end
    if (!request_write && response_error === 1'b0) begin
      if (request_address == REG_STATUS) begin
        check_status(response_data);
      end
      if (request_address == REG_PASS_COUNT) begin
        check_pass_count(response_data);
      end
      if (request_check && response_data !== request_expected) begin
        fail($sformatf("register %h reads %h, expected %h", request_address, response_data, request_expected));
      end
    end
  endfunction

  // post a request and wait for its completion
  task automatic apb_call(bit write, logic [11:0] address, logic [31:0] data, int expect_error, bit check,
                          logic [31:0] expected, bit at_edge, bit allow_waits);
    request_write = write;
    request_address = address;
    request_data = data;
    request_expect_error = expect_error;
    request_check = check;
    request_expected = expected;
    request_at_edge = at_edge;
    request_allow_waits = allow_waits;
    request_pending = 1'b1;
    wait (request_pending === 1'b0);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value, int expect_error);
    apb_call(1'b1, address, value, expect_error, 1'b0, 32'h0, 1'b1, 1'b0);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    apb_call(1'b0, address, 32'h0, 0, 1'b0, 32'h0, 1'b1, 1'b0);
    value = response_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    apb_call(1'b0, address, 32'h0, 0, 1'b1, expected, 1'b1, 1'b0);
  endtask

  task automatic expect_unmapped(logic [11:0] address);
    apb_call(1'b0, address, 32'h0, 1, 1'b0, 32'h0, 1'b1, 1'b0);
    apb_call(1'b1, address, 32'h0000_0050, 1, 1'b0, 32'h0, 1'b1, 1'b0);
  endtask

  // shadow of accepted writes
  function automatic void accept_write(logic [11:0] address, logic [31:0] value);
    case (address)
      REG_CTRL: begin
        shadow_ctrl = value[0];
        disabled_confirmed = 1'b0;
        if (value[0]) begin
          run_pass_len = shadow_pass_len;
          run_scale = shadow_scale;
          run_shift = shadow_shift;
        end else begin
          ctrl_zero_time = apb_done_time;
        end
      end
      REG_PASS_LEN: shadow_pass_len = value;
      REG_RQ_SCALE: shadow_scale = value;
      REG_RQ_SHIFT: shadow_shift = value;
      REG_STATUS: begin
        if (value[2]) begin
          align_clear_time = apb_done_time;
        end
        if (value[3]) begin
          sat_clear_time = apb_done_time;
        end
      end
      default: ;
    endcase
  endfunction

  // checks on every STATUS value
  function automatic void check_status(logic [31:0] value);
    if (value[31:4] !== '0) begin
      fail($sformatf("STATUS reads %h, bits above [3] set", value));
    end
    if (value[1] === 1'b1 && value[0] !== 1'b1) begin
      fail("STATUS.idle low while STATUS.core_reset is high");
    end
    if (value[0] === 1'b1 && (value[1] === 1'b1 || (shadow_ctrl == 0 && ctrl_zero_time < apb_start_time))) begin
      if (passes_started != result_pass) begin
        fail($sformatf("STATUS.idle reads 1 while %0d passes are in flight", passes_started - result_pass));
      end
      if (value[1] !== 1'b1) begin
        disabled_confirmed = 1'b1;
      end
    end
    check_align(value[2]);
    check_sat(value[3]);
  endfunction

  // sticky alignment error against the completed passes
  function automatic void check_align(logic bit_value);
    bit must;
    bit may;
    int index;
    must = 1'b0;
    may = 1'b0;
    for (int k = count_first_index; k < passes_done; k++) begin
      index = k % DONE_SLOTS;
      if (done_error[index]) begin
        if (done_time[index] > align_clear_time && done_time[index] <= apb_start_time - 200.0 && !done_ambiguous[index]) begin
          must = 1'b1;
        end
        if (done_time[index] > align_clear_time - 200.0) begin
          may = 1'b1;
        end
      end
    end
    if (must && bit_value !== 1'b1) begin
      fail("STATUS.align_err reads 0 after a pass with an alignment mark completed");
    end
    if (!may && bit_value !== 1'b0) begin
      fail("STATUS.align_err reads 1 although no pass with an alignment mark completed");
    end
  endfunction

  // Judge sticky saturation against the completed passes. A missing set is
  // reported once for each pass, so that polling loops do not flood the log.
  function automatic void check_sat(logic bit_value);
    bit must;
    bit may;
    int index;
    int newest;
    must = 1'b0;
    may = 1'b0;
    newest = -1;
    for (int k = count_first_index; k < passes_done; k++) begin
      index = k % DONE_SLOTS;
      if (done_sat[index]) begin
        if (done_time[index] > sat_clear_time && done_time[index] <= apb_start_time - 200.0 && !done_ambiguous[index]) begin
          must = 1'b1;
          newest = k;
        end
        if (done_time[index] > sat_clear_time - 200.0) begin
          may = 1'b1;
        end
      end
    end
    if (must && bit_value !== 1'b1 && newest > sat_blamed) begin
      fail($sformatf("STATUS.sat reads 0 after pass %0d with a saturated row completed", newest));
      sat_blamed = newest;
    end
    if (!may && bit_value !== 1'b0) begin
      fail("STATUS.sat reads 1 although no pass with a saturated row completed");
    end
  endfunction

  // PASS_COUNT against the completed passes
  function automatic void check_pass_count(logic [31:0] value);
    int low;
    int high;
    int index;
    low = 0;
    high = 0;
    for (int k = count_first_index; k < passes_done; k++) begin
      index = k % DONE_SLOTS;
      if (done_time[index] <= apb_done_time) begin
        high = high + 1;
      end
      if (done_time[index] <= apb_start_time - 200.0 && !done_ambiguous[index]) begin
        low = low + 1;
      end
    end
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("PASS_COUNT reads %0d, expected %0d to %0d", value, low, high));
    end
  endfunction

  // waiting tasks
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit_ns);
    logic [31:0] value;
    real start;
    start = $realtime;
    forever begin
      read_register(REG_STATUS, value);
      if (value[0] === 1'b1 && value[1] === 1'b0) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        stop_run($sformatf("STATUS.idle still 0 after %0d ns, STATUS %h", limit_ns, value));
      end
    end
  endtask

  task automatic wait_passes(int count, int limit_cycles);
    int target;
    longint start;
    target = passes_done + count;
    start = cycle;
    while (passes_done < target) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        stop_run($sformatf("only %0d of %0d passes completed within %0d cycles", passes_done - target + count, count, limit_cycles));
      end
    end
  endtask

  task automatic wait_issued_in_pass(int count, int limit_cycles);
    longint start;
    start = cycle;
    while (!(pass_open && open_count >= count)) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        stop_run($sformatf("no pass reached %0d windows within %0d cycles", count, limit_cycles));
      end
    end
  endtask

  // configure while disabled and idle
  task automatic configure(int pass_len, int scale, int shift);
    wait_idle(6000);
    write_register(REG_PASS_LEN, pass_len, 1'b0);
    write_register(REG_RQ_SCALE, scale, 1'b0);
    write_register(REG_RQ_SHIFT, shift, 1'b0);
    expect_register(REG_PASS_LEN, pass_len);
    expect_register(REG_RQ_SCALE, scale);
    expect_register(REG_RQ_SHIFT, shift);
  endtask

  task automatic enable_engine();
    write_register(REG_CTRL, 32'h1, 1'b0);
  endtask

  // stop, let every pass finish and check the quiet state
  task automatic drain_engine(int limit_ns);
    int started;
    write_register(REG_CTRL, 32'h0, 1'b0);
    wait_idle(limit_ns);
    if (passes_started != result_pass) begin
      fail("passes still in flight after STATUS.idle");
    end
    started = passes_started;
    window_mode = 0;
    wait_cycles(300);
    if (passes_started != started || result_beat != 0) begin
      fail("engine started a pass or sent beats while disabled and idle");
    end
    read_pass_count();
    read_status();
  endtask

  task automatic read_pass_count();
    logic [31:0] value;
    read_register(REG_PASS_COUNT, value);
  endtask

  task automatic read_status();
    logic [31:0] value;
    read_register(REG_STATUS, value);
  endtask

  // core reset pulse at a fraction of the clock period
  task automatic assert_core_reset(real phase);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    mark_core_reset_ambiguity();
  endtask

  task automatic mark_core_reset_ambiguity();
    // A pass that completes just before a core reset may never be reported to the APB side
    for (int k = count_first_index; k < passes_done; k++) begin
      if (done_time[k % DONE_SLOTS] >= $realtime - 200.0) begin
        done_ambiguous[k % DONE_SLOTS] = 1'b1;
      end
    end
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    presetn_fall_time = $realtime;
    count_first_index = passes_done;
    shadow_ctrl = 0;
    shadow_pass_len = 64;
    shadow_scale = 1;
    shadow_shift = 0;
    ctrl_zero_time = $realtime;
    disabled_confirmed = 1'b0;
  endtask

  task automatic release_apb_reset();
    presetn = 1'b1;
    presetn_rise_time = $realtime;
    ambiguous_until = $realtime + 200.0;
    align_clear_time = $realtime;
    sat_clear_time = $realtime;
  endtask

  // power-up reset of both domains
  task automatic power_up();
    rst_n = 1'b0;
    assert_apb_reset();
    #60.3;
    rst_n = 1'b1;
    #1.4;
    release_apb_reset();
    wait_cycles(10);
  endtask

  // runs
  task automatic run_workload();
    int first;
    int last;
    longint span;
    int figure;
    note("sustained K = 1,024, windows every cycle, res_ready always high");
    configure(64, 600, 20);
    enable_engine();
    latency_bound_check = 1'b1;
    latency_from = -1;
    window_mode = 1;
    for (int p = 0; p < 20; p = p + 4) begin
      wait_passes(4, 2000);
      note($sformatf("%0d passes checked", passes_done));
    end
    first = 3;
    last = 19;
    span = done_cycle[last] - done_cycle[first];
    figure = int'((span + (last - first) / 2) / (last - first));
    note($sformatf("worst window latency %0d cycles from handshake to win_issue", latency_worst));
    $display("FIGURE pass_cycles %0d", figure);
    if (figure > 64) begin
      fail($sformatf("pass_cycles %0d exceeds 64", figure));
    end
    drain_engine(5000);
    latency_bound_check = 1'b0;
  endtask

  task automatic run_k4096();
    note("K = 4,096 with random bubbles and back-pressure");
    configure(256, 300, 20);
    enable_engine();
    window_mode = 2;
    window_percent = 75;
    ready_mode = 1;
    ready_percent = 60;
    wait_passes(3, 6000);
    drain_engine(10000);
  endtask

  task automatic run_k1024_stress();
    note("K = 1,024 with bubbles, heavy back-pressure and enable toggles");
    configure(64, 700, 21);
    enable_engine();
    window_mode = 2;
    window_percent = 60;
    ready_mode = 1;
    ready_percent = 20;
    for (int round = 0; round < 5; round++) begin
      wait_passes(1, 4000);
      if (round % 2 == 0) begin
        // fill the FIFO while the sequencer waits for credit
        ready_stall_until = cycle + 250;
        note("result port stalled for 250 cycles");
      end
      write_register(REG_CTRL, 32'h0, 1'b0);
      #(100.0 + 10.0 * test_below(30));
      write_register(REG_CTRL, 32'h1, 1'b0);
      note($sformatf("enable toggled, round %0d", round));
    end
    ready_percent = 50;
    wait_passes(2, 4000);
    drain_engine(20000);
    note($sformatf("most result beats reserved at a pass start: %0d of %0d", reserved_worst, FIFO_DEPTH));
  endtask

  task automatic run_config();
    logic [31:0] value;
    int attempts;
    note("register reset values");
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_PASS_LEN, 32'd64);
    expect_register(REG_RQ_SCALE, 32'd1);
    expect_register(REG_RQ_SHIFT, 32'd0);
    expect_register(REG_PASS_COUNT, 32'd0);
    wait_idle(1000);
    expect_register(REG_STATUS, 32'h1);

    note("pslverr on out-of-range fields while idle");
    write_register(REG_CTRL, 32'h2, 1'b1);
    write_register(REG_CTRL, 32'h8000_0001, 1'b1);
    write_register(REG_PASS_LEN, 32'd63, 1'b1);
    write_register(REG_PASS_LEN, 32'd257, 1'b1);
    write_register(REG_PASS_LEN, 32'd0, 1'b1);
    write_register(REG_PASS_LEN, 32'h240, 1'b1);
    write_register(REG_PASS_LEN, 32'h0001_0080, 1'b1);
    write_register(REG_RQ_SCALE, 32'h0001_0000, 1'b1);
    write_register(REG_RQ_SCALE, 32'h8000_0005, 1'b1);
    write_register(REG_RQ_SHIFT, 32'd48, 1'b1);
    write_register(REG_RQ_SHIFT, 32'd64, 1'b1);
    write_register(REG_RQ_SHIFT, 32'h0000_0101, 1'b1);
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_PASS_LEN, 32'd64);
    expect_register(REG_RQ_SCALE, 32'd1);
    expect_register(REG_RQ_SHIFT, 32'd0);

    note("field limits accepted while idle");
    configure(256, 65535, 47);
    configure(64, 0, 0);
    configure(100, 12345, 33);

    note("read-only, W1C and unmapped offsets");
    write_register(REG_STATUS, 32'h1, 1'b1);
    write_register(REG_STATUS, 32'h2, 1'b1);
    write_register(REG_STATUS, 32'h8, 1'b0);
    write_register(REG_STATUS, 32'h10, 1'b1);
    write_register(REG_STATUS, 32'h8000_0000, 1'b1);
    write_register(REG_STATUS, 32'h4, 1'b0);
    write_register(REG_STATUS, 32'hC, 1'b0);
    write_register(REG_STATUS, 32'h0, 1'b0);
    write_register(REG_PASS_COUNT, 32'h0, 1'b1);
    write_register(REG_PASS_COUNT, 32'h5, 1'b1);
    expect_register(REG_PASS_COUNT, 32'h0);
    expect_unmapped(12'h018);
    expect_unmapped(12'h01C);
    expect_unmapped(12'h100);
    expect_unmapped(12'hFFC);
    expect_unmapped(12'h001);
    expect_unmapped(12'h006);
    expect_unmapped(12'h00B);
    expect_unmapped(12'h013);
    expect_register(REG_PASS_LEN, 32'd100);
    expect_register(REG_CTRL, 32'h0);

    note("settings A, then writes while enabled");
    configure(64, 900, 21);
    enable_engine();
    write_register(REG_PASS_LEN, 32'd80, 1'b1);
    write_register(REG_RQ_SCALE, 32'd5, 1'b1);
    write_register(REG_RQ_SHIFT, 32'd3, 1'b1);
    expect_register(REG_PASS_LEN, 32'd64);
    expect_register(REG_RQ_SCALE, 32'd900);
    expect_register(REG_RQ_SHIFT, 32'd21);
    window_mode = 2;
    window_percent = 85;
    ready_mode = 1;
    ready_percent = 50;
    wait_passes(2, 3000);
    write_register(REG_RQ_SCALE, 32'd7, 1'b1);
    write_register(REG_RQ_SHIFT, 32'd9, 1'b1);
    write_register(REG_CTRL, 32'h1, 1'b0);
    expect_register(REG_CTRL, 32'h1);
    wait_passes(1, 3000);

    note("stale idle: CTRL = 0 then PASS_LEN at once");
    ready_percent = 30;
    wait_issued_in_pass(20, 2000);
    write_register(REG_CTRL, 32'h0, 1'b0);
    write_register(REG_PASS_LEN, 32'd80, 1);
    write_register(REG_RQ_SCALE, 32'd80, 1);
    write_register(REG_RQ_SHIFT, 32'd8, 1);
    attempts = 0;
    forever begin
      read_register(REG_STATUS, value);
      write_register(REG_PASS_LEN, 32'd80, 2);
      attempts = attempts + 1;
      if (!response_error) begin
        if (passes_started != result_pass) begin
          fail("PASS_LEN write accepted while a pass was in flight");
        end
        break;
      end
      expect_register(REG_PASS_LEN, 32'd64);
      if (attempts > 200) begin
        stop_run("PASS_LEN write never accepted after the engine drained");
      end
    end
    note($sformatf("PASS_LEN accepted after %0d refused attempts", attempts));
    expect_register(REG_PASS_LEN, 32'd80);

    note("settings B written while idle");
    write_register(REG_RQ_SCALE, 32'd2100, 1'b0);
    write_register(REG_RQ_SHIFT, 32'd22, 1'b0);
    expect_register(REG_RQ_SCALE, 32'd2100);
    expect_register(REG_RQ_SHIFT, 32'd22);
    ready_percent = 70;
    enable_engine();
    wait_passes(2, 4000);

    note("enabled with the core idle");
    window_mode = 0;
    wait_cycles(400);
    write_register(REG_PASS_LEN, 32'd64, 1'b1);
    write_register(REG_RQ_SCALE, 32'd1, 1'b1);
    expect_register(REG_PASS_LEN, 32'd80);
    window_mode = 2;
    drain_engine(5000);
    expect_register(REG_CTRL, 32'h0);
  endtask

  task automatic run_align();
    logic [31:0] value;
    int base;
    note("clean pass");
    configure(64, 600, 20);
    enable_engine();
    window_mode = 2;
    window_percent = 90;
    ready_mode = 1;
    ready_percent = 80;
    wait_passes(1, 2000);
    #300.0;
    read_status();

    note("weight beat one cycle late");
    fault_window = next_window_id + 10;
    fault_tile = 5;
    fault_kind = FAULT_LATE;
    wait_passes(2, 3000);
    #250.0;
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail("STATUS.align_err not set after a late weight beat");
    end
    // Leave sat to the check on every STATUS read, since random data saturates some passes
    write_register(REG_STATUS, 32'h6, 1'b1);
    expect_status(value[3:0], 4'b0111, "after a STATUS write with pslverr");
    write_register(REG_STATUS, 32'h4, 1'b0);
    read_status();
    wait_passes(1, 2000);
    #250.0;
    read_status();

    note("late beat on the last window of a pass");
    base = ((next_window_id + 70) / 64) * 64;
    fault_window = base + 63;
    fault_tile = 14;
    fault_kind = FAULT_LATE;
    while (next_window_id < base + 64) @(posedge clk);
    wait_passes(2, 3000);
    #250.0;
    read_status();
    write_register(REG_STATUS, 32'h4, 1'b0);

    note("window with its weight beat missing");
    fault_window = next_window_id + 30;
    fault_tile = 12;
    fault_kind = FAULT_MISSING;
    wait_passes(2, 3000);
    #250.0;
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail("STATUS.align_err not set after a missing weight beat");
    end
    write_register(REG_STATUS, 32'h4, 1'b0);
    expect_status(4'b0000, 4'b0111, "after a write of 1 to align_err");

    note("stray weight beat between passes");
    write_register(REG_CTRL, 32'h0, 1'b0);
    wait_idle(5000);
    window_mode = 0;
    wait_cycles(20);
    write_register(REG_STATUS, 32'h4, 1'b0);
    stray_tile = 9;
    stray_request = 1'b1;
    wait_cycles(300);
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b0) begin
      fail("STATUS.align_err set by a stray beat before any pass completed");
    end
    window_mode = 2;
    enable_engine();
    wait_passes(1, 2000);
    #250.0;
    read_register(REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail("STATUS.align_err not set on the pass after a stray weight beat");
    end
    write_register(REG_STATUS, 32'h4, 1'b0);
    wait_passes(2, 3000);
    #250.0;
    expect_status(4'b0000, 4'b0111, "two passes after the marked pass was cleared");
    drain_engine(5000);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    note("core reset during a pass");
    configure(64, 800, 21);
    enable_engine();
    window_mode = 2;
    window_percent = 90;
    ready_mode = 1;
    ready_percent = 70;
    wait_passes(1, 2000);
    wait_issued_in_pass(30, 2000);
    offer_all = 1'b1;
    wait_cycles(8);
    assert_core_reset(0.37);
    #30.0;
    read_register(REG_STATUS, value);
    if (value[1:0] !== 2'b11) begin
      fail($sformatf("STATUS %h during core reset, expected core_reset and idle", value));
    end
    @(posedge clk);
    #(0.61 * period_ns);
    rst_n = 1'b1;
    // Access in the first APB cycle after the reset pin rises
    apb_call(1'b0, REG_CTRL, 32'h0, 0, 1'b1, 32'h1, 1'b0, 1'b0);
    wait_cycles(25);
    offer_all = 1'b0;
    wait_passes(2, 3000);
    expect_register(REG_RQ_SCALE, 32'd800);

    note("core reset during a drain");
    wait_issued_in_pass(60, 2000);
    ready_percent = 25;
    while (pass_open) @(posedge clk);
    window_mode = 0;
    wait_cycles(40);
    offer_all = 1'b1;
    assert_core_reset(0.83);
    #60.0;
    rst_n = 1'b1;
    wait_cycles(25);
    offer_all = 1'b0;
    window_mode = 2;
    ready_percent = 70;
    wait_passes(2, 3000);

    note("settings written while the core is in reset");
    write_register(REG_CTRL, 32'h0, 1'b0);
    wait_idle(5000);
    assert_core_reset(0.52);
    #30.0;
    write_register(REG_PASS_LEN, 32'd96, 1'b0);
    write_register(REG_RQ_SHIFT, 32'd23, 1'b0);
    write_register(REG_CTRL, 32'h1, 1'b0);
    #40.0;
    rst_n = 1'b1;
    wait_passes(2, 3000);
    drain_engine(5000);

    note("core reset while CTRL = 1 crosses, CTRL = 0 written during the reset");
    reset_during_send(1'b1);
    note("core reset while CTRL = 1 crosses, RQ_SCALE changed during the reset");
    reset_during_send(1'b0);
  endtask

  // A send in flight when the core reset begins is lost, so only the values
  // written during the reset may reach the core after it
  task automatic reset_during_send(bit stop);
    int started;
    configure(64, 900, 22);
    window_mode = 1;
    ready_mode = 0;
    wait_cycles(20);
    enable_engine();
    assert_core_reset(0.4);
    #40.0;
    write_register(REG_CTRL, 32'h0, 1'b0);
    if (!stop) begin
      write_register(REG_RQ_SCALE, 32'd1800, 1'b0);
      write_register(REG_CTRL, 32'h1, 1'b0);
    end
    if (rst_n !== 1'b0) begin
      stop_run("the writes did not fall inside the core reset");
    end
    #20.0;
    @(posedge clk);
    #(0.61 * period_ns);
    rst_n = 1'b1;
    started = passes_started;
    if (stop) begin
      wait_cycles(500);
      if (passes_started != started) begin
        fail("a pass started after a core reset during which CTRL = 0 was written");
      end
      enable_engine();
    end
    wait_passes(2, 3000);
    drain_engine(5000);
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    int started;
    note("APB reset during a K = 4,096 pass");
    configure(256, 333, 19);
    enable_engine();
    window_mode = 2;
    window_percent = 92;
    ready_mode = 1;
    ready_percent = 80;
    wait_issued_in_pass(40, 3000);
    @(posedge pclk);
    #3.3;
    assert_apb_reset();
    #60.0;
    release_apb_reset();
    apb_call(1'b0, REG_CTRL, 32'h0, 0, 1'b1, 32'h0, 1'b0, 1'b1);
    expect_register(REG_PASS_LEN, 32'd64);
    expect_register(REG_RQ_SCALE, 32'd1);
    expect_register(REG_RQ_SHIFT, 32'd0);
    read_status();
    wait_idle(6000);
    started = passes_started;
    wait_cycles(500);
    if (passes_started != started) begin
      fail("a new pass started after the APB reset cleared CTRL");
    end
    read_pass_count();

    note("APB reset while idle, write in the first cycle after it");
    @(posedge pclk);
    #6.1;
    assert_apb_reset();
    #50.0;
    release_apb_reset();
    apb_call(1'b1, REG_CTRL, 32'h1, 0, 1'b0, 32'h0, 1'b0, 1'b1);
    expect_register(REG_CTRL, 32'h1);
    wait_passes(2, 3000);
    drain_engine(5000);
  endtask

  // one reset at the minimum length, placed a number of cycles after a configuration write
  task automatic reset_point(int kind, int offset);
    int choice;
    int first_new;
    real phase;
    longint start;

    // configuration transfer from a random state
    choice = test_below(8);
    if (choice == 7) begin
      write_register(REG_CTRL, 32'h0, 1'b0);
      wait_idle(6000);
      write_register(REG_RQ_SCALE, 32'(shadow_scale), 1'b0);
    end else begin
      write_register(REG_CTRL, 32'(choice % 2), 1'b0);
    end
    repeat (offset) @(posedge clk);
    phase = 0.3 + 0.05 * test_below(12);
    @(posedge clk);
    #(phase * period_ns);

    // reset at its minimum length
    if (kind != 1) begin
      rst_n = 1'b0;
      rst_fall_time = $realtime;
      mark_core_reset_ambiguity();
    end
    if (kind != 0) begin
      assert_apb_reset();
    end
    #50.0;
    if (kind != 1) begin
      rst_n = 1'b1;
    end
    if (kind != 0) begin
      release_apb_reset();
    end

    // come back, take the configuration and run a pass
    if (shadow_ctrl == 0) begin
      enable_engine();
    end
    first_new = passes_started;
    start = cycle;
    while (result_pass <= first_new) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        stop_run("no pass completed after the reset");
      end
    end
  endtask

  task automatic run_reset_min();
    int kind;
    string names [3];
    names[0] = "core reset alone";
    names[1] = "APB reset alone";
    names[2] = "both resets";
    kind = 0;
    void'($value$plusargs("kind=%d", kind));
    note($sformatf("%s at 50 ns across a configuration transfer", names[kind]));
    // The APB reset restores the reset-value settings, so those runs keep them and use small operands
    if (kind == 0) begin
      configure(64, 700, 20);
    end else begin
      data_mode = DATA_SMALL;
      configure(64, 1, 0);
    end
    enable_engine();
    window_mode = 2;
    window_percent = 95;
    ready_mode = 1;
    ready_percent = 90;
    wait_passes(1, 2000);
    // A configuration send is two pclk round trips, about 50 core cycles, and 70 covers it with margin
    for (int offset = 0; offset < 70; offset++) begin
      reset_point(kind, offset);
      if (offset % 10 == 9) begin
        note($sformatf("%0d reset placements done", offset + 1));
      end
      if (errors > 0) break;
    end
    drain_engine(6000);
  endtask

  // golden vectors from the reference model
  task automatic load_golden(output bit ok);
    int file;
    string names [4];
    names[0] = "tests/cases/golden_cfg.hex";
    names[1] = "tests/cases/golden_win.hex";
    names[2] = "tests/cases/golden_wgt.hex";
    names[3] = "tests/cases/golden_res.hex";
    ok = 1'b1;
    foreach (names[i]) begin
      file = $fopen(names[i], "r");
      if (file == 0) begin
        fail($sformatf("golden file %s is missing", names[i]));
        ok = 1'b0;
      end else begin
        $fclose(file);
      end
    end
    if (!ok) return;
    for (int i = 0; i < 4; i++) golden_config[i] = -1;
    $readmemh(names[0], golden_config);
    golden_passes = golden_config[3];
    if (golden_config[0] < 64 || golden_config[0] > 256 || golden_config[1] < 0 || golden_config[1] > 65535 ||
        golden_config[2] < 0 || golden_config[2] > 47 || golden_passes < 1 ||
        golden_passes * golden_config[0] > GOLDEN_WINDOWS || golden_passes * BEATS > GOLDEN_WINDOWS) begin
      fail($sformatf("golden_cfg.hex holds %0d %0d %0d %0d, outside the bench's limits",
                     golden_config[0], golden_config[1], golden_config[2], golden_config[3]));
      ok = 1'b0;
      return;
    end
    // Mark every entry so that a short file is seen
    for (int i = 0; i < GOLDEN_WINDOWS; i++) begin
      golden_windows[i] = {1'b1, {WIN_BITS{1'b0}}};
      golden_results[i] = 17'h10000;
    end
    for (int i = 0; i < GOLDEN_WINDOWS * TILES; i++) begin
      golden_weights[i] = {1'b1, {TILE_WGT_BITS{1'b0}}};
    end
    $readmemh(names[1], golden_windows);
    $readmemh(names[2], golden_weights);
    $readmemh(names[3], golden_results);
    golden_limit = golden_passes * golden_config[0];
    for (int i = 0; i < golden_limit; i++) begin
      if (golden_windows[i][WIN_BITS] !== 1'b0) begin
        fail($sformatf("golden_win.hex has no line %0d", i));
        ok = 1'b0;
        return;
      end
    end
    for (int i = 0; i < golden_limit * TILES; i++) begin
      if (golden_weights[i][TILE_WGT_BITS] !== 1'b0) begin
        fail($sformatf("golden_wgt.hex has no line %0d", i));
        ok = 1'b0;
        return;
      end
    end
    for (int i = 0; i < golden_passes * BEATS; i++) begin
      if (golden_results[i][16] !== 1'b0) begin
        fail($sformatf("golden_res.hex has no line %0d", i));
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic run_golden();
    bit ok;
    load_golden(ok);
    if (!ok) begin
      fail("golden run cannot run without the reference model's files");
      return;
    end
    note($sformatf("golden vectors: %0d passes of %0d windows, scale %0d, shift %0d",
                   golden_passes, golden_config[0], golden_config[1], golden_config[2]));
    configure(golden_config[0], golden_config[1], golden_config[2]);
    enable_engine();
    golden_mode = 1'b1;
    window_mode = 2;
    window_percent = 90;
    ready_mode = 1;
    ready_percent = 75;
    wait_passes(golden_passes, golden_passes * 1000 + 2000);
    drain_engine(5000);
    if (golden_beat != golden_passes * BEATS) begin
      fail($sformatf("%0d golden beats checked, expected %0d", golden_beat, golden_passes * BEATS));
    end
    golden_mode = 1'b0;
  endtask

  // STATUS bit by bit, for the bits in mask
  function automatic void compare_status(logic [31:0] value, logic [3:0] expected, logic [3:0] mask, string when);
    string names [4];
    names[0] = "idle";
    names[1] = "core_reset";
    names[2] = "align_err";
    names[3] = "sat";
    for (int b = 0; b < 4; b++) begin
      if (mask[b] && value[b] !== expected[b]) begin
        fail($sformatf("STATUS.%s reads %b %s, expected %b (STATUS %h)", names[b], value[b], when, expected[b], value));
      end
    end
  endfunction

  task automatic expect_status(logic [3:0] expected, logic [3:0] mask, string when);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    compare_status(value, expected, mask, when);
  endtask

  // Poll PASS_COUNT and STATUS in turn until the pass is counted. Each STATUS
  // read is judged against the counts read just before and just after it.
  task automatic poll_report(int target, bit sat_expected, string label);
    logic [31:0] count;
    logic [31:0] value;
    bit counted_before;
    bit was_clear;
    read_register(REG_STATUS, value);
    was_clear = (value[3] === 1'b0);
    read_register(REG_PASS_COUNT, count);
    for (int i = 0; i < 40; i++) begin
      counted_before = (int'(count) >= target);
      read_register(REG_STATUS, value);
      read_register(REG_PASS_COUNT, count);
      if (was_clear && value[3] === 1'b1 && !counted_before && int'(count) < target) begin
        fail($sformatf("STATUS.sat seen before PASS_COUNT counts the pass, %s", label));
      end
      if (counted_before) begin
        if (value[3] !== sat_expected) begin
          fail($sformatf("STATUS.sat reads %b after PASS_COUNT counts the pass, expected %b, %s", value[3], sat_expected, label));
        end
        return;
      end
    end
    fail($sformatf("PASS_COUNT never reached %0d, %s", target, label));
  endtask

  // Run one pass of planned sums and follow its report
  task automatic sat_pass(bit sat_expected, string label);
    logic [31:0] count;
    note(label);
    read_register(REG_PASS_COUNT, count);
    window_limit = next_window_id + run_pass_len;
    poll_report(int'(count) + 1, sat_expected, label);
  endtask

  task automatic clear_sat(logic [31:0] data, string when);
    write_register(REG_STATUS, data, 1'b0);
    expect_status(4'b0000, 4'b1111, when);
  endtask

  // One trial for the cycle of a report. The status crossing runs freely, so
  // each trial restarts it with a core reset released on a fixed pclk phase.
  // One pass then runs with a window every cycle and res_ready high, and
  // every trial sees the report of its pass on the same pclk edge, counted
  // from the anchor, the first pclk edge after the pass's first result beat.
  // The access has its setup phase after edge edges + 1, the anchor being
  // edge 0. The task returns the value read, or STATUS read 300 ns after a
  // write, and PASS_COUNT from before the pass. clear holds the STATUS bits
  // written, both at the start of the trial and by the access.
  task automatic report_trial(int edges, logic [11:0] address, bit write, logic [31:0] clear,
                              output logic [31:0] value, output logic [31:0] start_count);
    int first;
    longint start;

    // restart the core, released on a fixed pclk phase
    window_limit = next_window_id;
    @(posedge pclk);
    #2.0;
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    mark_core_reset_ambiguity();
    repeat (6) @(posedge pclk);
    #2.0;
    rst_n = 1'b1;
    first = passes_started;
    window_limit = next_window_id + run_pass_len;

    // clear the flags and take the count before the pass reports
    write_register(REG_STATUS, clear, 1'b0);
    read_register(REG_PASS_COUNT, start_count);

    // anchor on the pclk edge after the first result beat
    start = cycle;
    while (result_pass == first && result_beat == 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        stop_run("no result beat in a report trial");
      end
    end
    @(posedge pclk);
    anchor_time = $realtime;
    repeat (edges) @(posedge pclk);
    #0.5;
    if (write) begin
      note($sformatf("trial: write to %h set up on edge %0d", address, edges + 1));
    end else begin
      note($sformatf("trial: read of %h set up on edge %0d", address, edges + 1));
    end
    apb_call(write, address, clear, 0, 1'b0, 32'h0, 1'b1, 1'b0);
    value = response_data;
    if (write) begin
      #300.0;
      read_register(REG_STATUS, value);
    end
  endtask

  // setup edge of the last access, counted from the anchor
  function automatic int setup_edge();
    return $rtoi((apb_start_time - 1.0 - anchor_time) / 10.0 + 0.5);
  endfunction

  // Find the report cycle, then read and write STATUS around it
  task automatic run_sat_cycle();
    logic [31:0] value;
    logic [31:0] start_count;
    int old_edge;
    int new_edge;
    int report_edge;

    note("report cycle: coarse PASS_COUNT reads in one trial");
    plan_all(0, 0);
    plan_row(1, 2, 3, 128);
    report_trial(0, REG_PASS_COUNT, 1'b0, 32'h8, value, start_count);
    old_edge = -1;
    new_edge = setup_edge();
    while (value == start_count) begin
      old_edge = new_edge;
      read_register(REG_PASS_COUNT, value);
      new_edge = setup_edge();
      if (new_edge > 60) begin
        stop_run("PASS_COUNT did not count the trial's pass within 60 pclk edges");
      end
    end
    if (old_edge < 0) begin
      fail("PASS_COUNT counted the pass in the first read after its first result beat");
    end
    note($sformatf("PASS_COUNT new in a read set up on edge %0d, old on edge %0d", new_edge, old_edge));

    // Narrow to the first setup edge whose read sees the new count, one trial an edge
    report_edge = new_edge;
    for (int edge_index = old_edge + 1; edge_index < new_edge; edge_index++) begin
      report_trial(edge_index - 1, REG_PASS_COUNT, 1'b0, 32'h8, value, start_count);
      if (value != start_count) begin
        report_edge = edge_index;
        break;
      end
    end
    note($sformatf("report found on edge %0d, the first setup edge whose read sees the new count", report_edge));
    if (report_edge < 4) begin
      stop_run("report too close to the anchor to place a write before it");
    end

    // The count and sat must move on the same edge
    note("STATUS read one edge before and on the report");
    report_trial(report_edge - 2, REG_STATUS, 1'b0, 32'h8, value, start_count);
    compare_status(value, 4'b0000, 4'b1100, "in the pclk cycle before the report that counts its pass");
    report_trial(report_edge - 1, REG_STATUS, 1'b0, 32'h8, value, start_count);
    compare_status(value, 4'b1000, 4'b1100, "in the first pclk cycle after the report that counts its pass");

    // A clearing write completes one cycle before, in, and one cycle after the set
    note("clearing write completing one pclk cycle before the set");
    report_trial(report_edge - 4, REG_STATUS, 1'b1, 32'h8, value, start_count);
    compare_status(value, 4'b1000, 4'b1111, "after a clearing write one cycle before the set");
    note("clearing write completing in the pclk cycle of the set");
    report_trial(report_edge - 3, REG_STATUS, 1'b1, 32'h8, value, start_count);
    compare_status(value, 4'b1000, 4'b1111, "after a clearing write in the cycle of the set");
    note("clearing write completing one pclk cycle after the set");
    report_trial(report_edge - 2, REG_STATUS, 1'b1, 32'h8, value, start_count);
    compare_status(value, 4'b0000, 4'b1111, "after a clearing write one cycle after the set");

    // Mark the pass too, and clear both flags in the cycle that sets both
    note("write of 1 to align_err and sat in the pclk cycle of a report that sets both");
    fault_window = next_window_id + 10;
    fault_tile = 11;
    fault_kind = FAULT_LATE;
    report_trial(report_edge - 3, REG_STATUS, 1'b1, 32'hC, value, start_count);
    compare_status(value, 4'b1100, 4'b1111, "after a write of 1 to both flags in the cycle of a report that sets both");
    write_register(REG_STATUS, 32'h4, 1'b0);

    // Repeat the narrowest count reads, so that a moved report edge is seen
    report_trial(report_edge - 2, REG_PASS_COUNT, 1'b0, 32'h8, value, start_count);
    if (value != start_count) begin
      fail("report trials not repeatable: PASS_COUNT moved one edge earlier than before");
    end
    report_trial(report_edge - 1, REG_PASS_COUNT, 1'b0, 32'h8, value, start_count);
    if (value != start_count + 1) begin
      fail($sformatf("report trials not repeatable: PASS_COUNT reads %0d on the report edge, expected %0d", value, start_count + 1));
    end
  endtask

  task automatic run_sat();
    logic [31:0] value;
    int first;
    longint start;
    data_mode = DATA_PLAN;
    window_mode = 1;
    window_limit = next_window_id;
    ready_mode = 0;
    plan_all(0, 0);
    configure(64, 1, 0);
    expect_status(4'b0001, 4'b1111, "after power-up");
    enable_engine();

    // one saturated row in each requantizer, the last one in beat 55
    plan_row(0, 3, 2, 128);
    sat_pass(1'b1, "128 in tile (0, 3) lane 2, requantizer 0 only");
    expect_status(4'b1000, 4'b1111, "after 128 in requantizer 0");
    clear_sat(32'h8, "after a clearing write");

    plan_all(0, 0);
    plan_row(1, 5, 4, -129);
    sat_pass(1'b1, "-129 in tile (1, 5) lane 4, requantizer 1 only");
    expect_status(4'b1000, 4'b1111, "after -129 in requantizer 1");
    clear_sat(32'h8, "after a clearing write");

    plan_all(0, 0);
    plan_row(0, 7, 6, 128);
    sat_pass(1'b1, "128 in the last row of requantizer 0, beat 55");
    expect_status(4'b1000, 4'b1111, "after 128 in the last row");
    note("pslverr on STATUS bit 4, with and without bit 3");
    write_register(REG_STATUS, 32'h18, 1'b1);
    write_register(REG_STATUS, 32'h10, 1'b1);
    expect_status(4'b1000, 4'b1111, "after STATUS writes with pslverr");
    clear_sat(32'h8, "after a clearing write");

    plan_all(0, 0);
    plan_row(1, 7, 6, -129);
    sat_pass(1'b1, "-129 in the last row of requantizer 1, beat 55");
    clear_sat(32'hC, "after a write of 1 to bits 2 and 3");

    // edge values that must not set sat
    plan_all(127, -128);
    sat_pass(1'b0, "every row 127 in requantizer 0 and -128 in requantizer 1");
    sat_pass(1'b0, "every row 127 and -128 again");
    plan_all(-128, 127);
    sat_pass(1'b0, "every row -128 in requantizer 0 and 127 in requantizer 1");
    expect_status(4'b0000, 4'b1111, "after three passes at 127 and -128");

    // ties at shift 1
    note("shift 1 for the rounding ties");
    write_register(REG_CTRL, 32'h0, 1'b0);
    configure(64, 1, 1);
    enable_engine();
    plan_all(-257, 254);
    sat_pass(1'b0, "-257 shifts to -129 and rounds up to -128, 254 gives 127");
    expect_status(4'b0000, 4'b1111, "after -128.5 rounded to -128");
    plan_all(0, 0);
    plan_row(1, 2, 5, 255);
    sat_pass(1'b1, "255 shifts to 127 and rounds up to 128");
    clear_sat(32'h8, "after a clearing write");

    // Scale 255 at shift 8 turns 128 into the tie 127.5 and -128 into -127.5
    note("scale 255, shift 8, a ramp of sums through the multiplier");
    write_register(REG_CTRL, 32'h0, 1'b0);
    configure(64, 255, 8);
    enable_engine();
    plan_ramp(-126, 4);
    plan_row(0, 0, 0, -128);
    plan_row(1, 7, 6, 127);
    sat_pass(1'b0, "-128 gives -127.5 and rounds to -128, 127 gives 126.5 and rounds to 126");
    expect_status(4'b0000, 4'b1111, "after a ramp at scale 255 within the range");
    plan_row(1, 7, 6, 128);
    sat_pass(1'b1, "128 gives 127.5 and rounds to 128");
    clear_sat(32'h8, "after a clearing write");
    write_register(REG_CTRL, 32'h0, 1'b0);
    configure(64, 1, 0);
    enable_engine();

    // sat and align_err from one pass
    plan_all(0, 0);
    plan_row(0, 0, 0, -129);
    fault_window = next_window_id + 10;
    fault_tile = 6;
    fault_kind = FAULT_LATE;
    note("-129 in the first row and a late weight beat in one pass");
    window_limit = next_window_id + run_pass_len;
    wait_passes(1, 3000);
    for (int i = 0; i < 40; i++) begin
      read_register(REG_STATUS, value);
      if (value[3:2] !== 2'b00) break;
    end
    compare_status(value, 4'b1100, 4'b1111, "in the first read that shows the report of a pass with both");
    write_register(REG_STATUS, 32'h4, 1'b0);
    expect_status(4'b1000, 4'b1111, "after a write of 1 to align_err alone");
    clear_sat(32'h8, "after a write of 1 to sat");

    run_sat_cycle();

    // core reset after the saturated row left the requantizer, before beat 55
    note("core reset in mid-pass, after beat 20 of a pass with 128 in beat 0");
    plan_all(0, 0);
    plan_row(0, 0, 0, 128);
    write_register(REG_STATUS, 32'h8, 1'b0);
    first = passes_started;
    window_limit = next_window_id + run_pass_len;
    start = cycle;
    while (!(result_pass == first && result_beat >= 20)) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        stop_run("no beat 20 before the core reset");
      end
    end
    assert_core_reset(0.4);
    #60.0;
    @(posedge clk);
    #(0.6 * period_ns);
    rst_n = 1'b1;
    #400.0;
    expect_status(4'b0000, 4'b1111, "after a core reset dropped the saturated pass");
    plan_all(0, 0);
    sat_pass(1'b0, "clean pass after the core reset");
    plan_row(0, 0, 0, 128);
    sat_pass(1'b1, "128 in beat 0 after the core reset");
    expect_status(4'b1000, 4'b1111, "after a saturated pass that followed the core reset");

    // APB reset with sat set
    note("APB reset with sat set");
    @(posedge pclk);
    #3.3;
    assert_apb_reset();
    #60.0;
    release_apb_reset();
    #100.0;
    expect_status(4'b0000, 4'b1110, "after the APB reset");
    wait_idle(6000);
    expect_status(4'b0001, 4'b1111, "once idle after the APB reset");
    enable_engine();
    plan_all(0, 0);
    plan_row(1, 0, 1, 128);
    sat_pass(1'b1, "128 in tile (1, 0) lane 1 after the APB reset");
    expect_status(4'b1000, 4'b1111, "after a saturated pass that followed the APB reset");
    drain_engine(5000);
    expect_status(4'b1001, 4'b1111, "drained with sat set");
  endtask

  task automatic requant_case(int scale, int shift, int mode, string label);
    note(label);
    write_register(REG_CTRL, 32'h0, 1'b0);
    wait_idle(6000);
    data_mode = mode;
    write_register(REG_RQ_SCALE, scale, 1'b0);
    write_register(REG_RQ_SHIFT, shift, 1'b0);
    enable_engine();
    // The first pass may still hold windows of the previous operands
    wait_passes(2, 3000);
  endtask

  task automatic run_requant();
    window_mode = 1;
    ready_mode = 1;
    ready_percent = 90;
    requant_case(0, 0, DATA_UNIFORM, "scale 0");
    requant_case(65535, 0, DATA_UNIFORM, "scale 65535, shift 0, saturation of both signs");
    requant_case(65535, 47, DATA_EXTREME, "scale 65535, shift 47");
    requant_case(1, 1, DATA_SMALL, "shift 1, ties");
    requant_case(3, 2, DATA_SMALL, "scale 3, shift 2, ties and quarters");
    requant_case(65535, 31, DATA_EXTREME, "extreme operands, shift 31");
    requant_case(1, 23, DATA_MAXIMUM, "largest sum 2^22, shift 23, tie 0.5 to 0");
    requant_case(3, 23, DATA_MAXIMUM, "largest sum, scale 3, tie 1.5 to 2");
    requant_case(5, 23, DATA_MAXIMUM, "largest sum, scale 5, tie 2.5 to 2");
    drain_engine(6000);
  endtask

  // Split a comma-separated list of tests, which run one after the other
  function automatic void split_tests(string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic real watchdog_for(string name);
    case (name)
      "reset_min": return 60.0;
      "requant", "sat": return 25.0;
      "config", "align": return 20.0;
      default: return 12.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "k4096": run_k4096();
      "k1024_stress": run_k1024_stress();
      "config": run_config();
      "align": run_align();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "reset_min": run_reset_min();
      "golden": run_golden();
      "requant": run_requant();
      "sat": run_sat();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // main sequence
  initial begin
    real offset;
    string tests [$];
    errors = 0;
    finished = 1'b0;
    period_ns = 0.0;
    pclk_offset_ns = 0.0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    traffic_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    test_state = 64'hD1B5_4A32_D192_ED03 ^ (longint'(seed) << 7);
    void'(traffic_random());
    void'(test_random());

    // inputs at rest
    rst_n = 1'b0;
    presetn = 1'b0;
    win_valid = 1'b0;
    win_data = '0;
    res_ready = 1'b0;
    wgt_valid = '0;
    wgt_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // bench state
    tile_count = TILES;
    lane_count = LANES;
    slot_count = SLOTS;
    byte_count = WIN_BYTES;
    word_count = TILE_WGT_BITS / 32;
    ring_size = RING;
    window_mode = 0;
    window_percent = 100;
    offer_all = 1'b0;
    ready_mode = 0;
    ready_percent = 100;
    ready_stall_until = 0;
    data_mode = DATA_UNIFORM;
    latency_bound_check = 1'b0;
    latency_from = -1;
    latency_worst = 0;
    reserved_worst = 0;
    golden_mode = 1'b0;
    golden_limit = 0;
    window_limit = -1;
    golden_beat = 0;
    golden_passes = 0;
    shadow_ctrl = 0;
    shadow_pass_len = 64;
    shadow_scale = 1;
    shadow_shift = 0;
    run_pass_len = 64;
    run_scale = 1;
    run_shift = 0;
    ctrl_zero_time = 0.0;
    disabled_confirmed = 1'b0;
    fault_kind = FAULT_NONE;
    fault_tile = 0;
    fault_window = -1;
    stray_request = 1'b0;
    stray_tile = 0;
    cycle = 0;
    low_edges = 0;
    high_edges = 0;
    last_low = 0;
    rise_cycle = -100;
    reset_sure = 1'b0;
    reset_maybe = 1'b0;
    reset_seen = 1'b0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_last_low = 0;
    apb_reset_sure = 1'b0;
    apb_reset_seen = 1'b0;
    presetn_fall_time = 0.0;
    presetn_rise_time = 0.0;
    rst_fall_time = -1000.0;
    next_window_id = 0;
    accepted_total = 0;
    issued_total = 0;
    last_issue_cycle = -100;
    window_pending = 1'b0;
    pending_data = '0;
    for (int i = 0; i < RING; i++) begin
      issue_valid[i] = 1'b0;
      issue_id[i] = 0;
      issue_pass[i] = 0;
      issue_first[i] = 1'b0;
      issue_last[i] = 1'b0;
      drive_valid[i] = '0;
      drive_lock[i] = '0;
    end
    for (int i = 0; i < PASS_SLOTS; i++) begin
      pass_done_mask[i] = 0;
      pass_len_of[i] = 64;
      pass_scale_of[i] = 1;
      pass_shift_of[i] = 0;
    end
    for (int t = 0; t < tile_count; t++) begin
      tile_err[t] = 1'b0;
      for (int lane = 0; lane < lane_count; lane++) begin
        tile_acc[t][lane] = 0;
        plan_value[t][lane] = 0;
      end
    end
    passes_started = 0;
    pass_open = 1'b0;
    open_pass = 0;
    open_count = 0;
    result_pass = 0;
    result_beat = 0;
    passes_done = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    count_first_index = 0;
    ambiguous_until = 0.0;
    align_clear_time = 0.0;
    sat_clear_time = 0.0;
    sat_blamed = -1;
    apb_start_time = 0.0;
    apb_done_time = 0.0;
    anchor_time = 0.0;

    // clocks, with a seed-dependent APB phase in the reset runs
    split_tests(test_name, tests);
    offset = 3.7;
    watchdog_us = 0.0;
    foreach (tests[i]) begin
      if (tests[i] == "core_reset" || tests[i] == "apb_reset" || tests[i] == "reset_min") begin
        offset = 1.37 + 0.1 * real'((seed * 37) % 80);
      end
      watchdog_us = watchdog_us + watchdog_for(tests[i]);
    end
    begin
      real requested;
      requested = 1.0;
      void'($value$plusargs("period_ns=%f", requested));
      drive_delay_ns = 0.1 * requested;
      pclk_offset_ns = offset;
      period_ns = requested;
    end
    note($sformatf("seed %0d, clk period %0.3f ns, pclk phase %0.2f ns", seed, period_ns, offset));

    // optional mis-timed weight beat
    if ($value$plusargs("late_window=%d", fault_window)) begin
      fault_kind = FAULT_LATE;
      void'($value$plusargs("late_tile=%d", fault_tile));
    end

    power_up();
    foreach (tests[i]) begin
      test_name = tests[i];
      run_test(tests[i]);
    end

    // final accounting
    if (result_pass != passes_started) begin
      fail($sformatf("%0d passes never delivered", passes_started - result_pass));
    end
    note($sformatf("%0d passes checked, %0d errors", passes_done, errors));
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
