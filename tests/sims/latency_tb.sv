// Window latency to the column 7 lanes

`timescale 1ns/1ps

module latency_tb;

  import sme_pkg::*;

  localparam int LIMIT = 12;
  localparam int RING = 32;
  localparam int MAX_WINDOWS = 4096;
  localparam int MAX_LATENCY = 1024;

  localparam string SIM = "latency";

  `include "engine_harness.svh"

  // Probes of the lane window copies of tiles (0,7) and (1,7)
  // Flat vectors, row r lane l at index LANES*r+l
  logic [ROWS*LANES-1:0] lane_valid;
  logic [ROWS*LANES*WIN_BITS-1:0] lane_window;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign lane_valid[lane] = dut.u_tile_r0_c7.g_lane[lane].u_lane.stage0_valid;
    assign lane_valid[LANES+lane] = dut.u_tile_r1_c7.g_lane[lane].u_lane.stage0_valid;
    assign lane_window[WIN_BITS*lane +: WIN_BITS] = dut.u_tile_r0_c7.g_lane[lane].u_lane.window;
    assign lane_window[WIN_BITS*(LANES+lane) +: WIN_BITS] = dut.u_tile_r1_c7.g_lane[lane].u_lane.window;
  end

  function automatic logic valid_of(int row, int lane);
    return lane_valid[LANES*row+lane];
  endfunction

  function automatic logic [WIN_BITS-1:0] window_of(int row, int lane);
    return lane_window[WIN_BITS*(LANES*row+lane) +: WIN_BITS];
  endfunction

  // sequencer and skid buffer state
  logic running;
  logic [1:0] skid_count;
  logic entry1_load;
  assign running = dut.u_sequencer.running;
  assign skid_count = dut.u_skid_buffer.count;
  assign entry1_load = dut.u_skid_buffer.load1;

  // traffic controls
  int offer_percent = 0;
  bit consumer_ready = 1'b1;
  longint cycle = 0;

  // window records
  logic [WIN_BITS-1:0] window_data [MAX_WINDOWS];
  longint handshake_cycle [MAX_WINDOWS];
  longint issue_cycle [MAX_WINDOWS];
  int ahead_at_handshake [MAX_WINDOWS];
  bit accepted_running [MAX_WINDOWS];
  bit held_by_stop [MAX_WINDOWS];
  bit arrived [MAX_WINDOWS];
  int waiting [$];
  int accepted = 0;
  int issued = 0;
  int arrivals = 0;
  logic [WIN_BITS-1:0] pending_data;
  bit pending = 1'b0;

  // latency histograms
  localparam int EMPTY = 0;
  localparam int AHEAD = 1;
  localparam int RUNNING = 2;
  localparam int STALL_ISSUE = 3;
  localparam int HELD = 4;
  localparam int HELD_ISSUE = 5;
  int histogram [6][MAX_LATENCY];
  int stalled_total = 0;
  int entry1_stalled = 0;
  int entry1_running = 0;
  int held_total = 0;
  int worst = 0;

  // weight feeder ring
  logic issue_ring [RING];

  // Find a window by the number in its low word
  function automatic int window_id(logic [WIN_BITS-1:0] data);
    int id;
    id = int'(data[31:0]);
    if ($isunknown(data) || id < 0 || id >= accepted || window_data[id] !== data) begin
      return -1;
    end
    return id;
  endfunction

  // Arrivals at the column 7 lanes, both rows in the same cycle
  task automatic take_arrivals();
    int id;
    int latency;
    for (int r = 0; r < ROWS; r++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (valid_of(r, lane) !== valid_of(0, 0)) begin
          error($sformatf("tile (%0d,7) lane %0d valid %b differs from tile (0,7) lane 0", r, lane, valid_of(r, lane)));
        end else if (valid_of(r, lane) && window_of(r, lane) !== window_of(0, 0)) begin
          error($sformatf("tile (%0d,7) lane %0d holds a different window from tile (0,7) lane 0", r, lane));
        end
      end
    end
    if (valid_of(0, 0) !== 1'b1) begin
      return;
    end
    id = window_id(window_of(0, 0));
    if (id < 0) begin
      error($sformatf("column 7 holds window %h, which was never accepted", window_of(0, 0)));
      return;
    end
    if (arrived[id]) begin
      error($sformatf("window %0d reached column 7 twice", id));
      return;
    end
    arrived[id] = 1'b1;
    arrivals++;
    latency = int'(cycle - handshake_cycle[id]);
    if (latency >= MAX_LATENCY) begin
      latency = MAX_LATENCY - 1;
    end

    // A window accepted while stopped is a stall and counts from its issue
    if (!accepted_running[id]) begin
      stalled_total++;
      histogram[STALL_ISSUE][int'(cycle - issue_cycle[id])]++;
    end else if (held_by_stop[id]) begin
      held_total++;
      histogram[HELD][latency]++;
      histogram[HELD_ISSUE][int'(cycle - issue_cycle[id])]++;
    end else begin
      histogram[RUNNING][latency]++;
      histogram[ahead_at_handshake[id] > 0 ? AHEAD : EMPTY][latency]++;
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > LIMIT) begin
        error($sformatf("window %0d accepted in cycle %0d with %0d ahead reached column 7 after %0d cycles",
                        id, handshake_cycle[id], ahead_at_handshake[id], latency));
      end
    end
  endtask

  // One clk cycle, sampled and driven just after the edge
  always @(posedge clk) begin
    logic [32*((TILE_WGT_BITS+31)/32)-1:0] random_words;
    int column;
    int slot;
    int id;
    #0.1;
    if (rst_n) begin
      cycle++;
    end
    slot = int'(cycle % RING);

    if (rst_n) begin
      take_arrivals();

      // The issue register holds the oldest waiting window
      if (win_issue === 1'b1) begin
        if (waiting.size() == 0) begin
          error("win_issue high with no window waiting");
        end else begin
          id = waiting.pop_front();
          issue_cycle[id] = cycle;
          issued++;
        end
      end else if (win_issue !== 1'b0) begin
        error("win_issue unknown");
      end

      // Offer a new window, numbered in its low word, or keep offering the last
      if (!pending && accepted < MAX_WINDOWS && $urandom_range(99) < offer_percent) begin
        for (int word = 1; word < WIN_BITS / 32; word++) begin
          pending_data[32*word +: 32] = $urandom;
        end
        pending_data[31:0] = accepted;
        pending = 1'b1;
      end
      win_valid = pending;
      win_data = pending ? pending_data : '0;

      // handshake of this cycle
      if (pending && win_ready === 1'b1) begin
        id = accepted;
        window_data[id] = pending_data;
        handshake_cycle[id] = cycle;
        ahead_at_handshake[id] = skid_count;
        accepted_running[id] = running;
        if (entry1_load === 1'b1) begin
          if (running === 1'b1) begin
            entry1_running++;
          end else begin
            entry1_stalled++;
          end
        end
        held_by_stop[id] = 1'b0;
        arrived[id] = 1'b0;
        waiting.push_back(id);
        accepted++;
        pending = 1'b0;
      end

      // Mark windows that wait in the skid buffer while the sequencer is stopped
      if (running !== 1'b1) begin
        foreach (waiting[i]) begin
          if (accepted_running[waiting[i]]) begin
            held_by_stop[waiting[i]] = 1'b1;
          end
        end
      end
    end

    // Drive the beat of tile (r, c) in cycle t+2+c for a window issued in cycle t
    issue_ring[slot] = (win_issue === 1'b1);
    for (int t = 0; t < TILES; t++) begin
      column = t % COLS;
      for (int word = 0; word < (TILE_WGT_BITS + 31) / 32; word++) begin
        random_words[32*word +: 32] = $urandom;
      end
      wgt_valid[t] = rst_n && issue_ring[int'((cycle - 2 - column + RING) % RING)];
      wgt_data[TILE_WGT_BITS*t +: TILE_WGT_BITS] = random_words[TILE_WGT_BITS-1:0];
    end

    res_ready = consumer_ready;
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // print one histogram
  task automatic show(string label, int kind);
    string line;
    int total;
    total = 0;
    line = "";
    for (int latency = 0; latency < MAX_LATENCY; latency++) begin
      if (histogram[kind][latency] > 0) begin
        line = {line, $sformatf(" %0d:%0d", latency, histogram[kind][latency])};
        total += histogram[kind][latency];
      end
    end
    $display("latency: %s, %0d windows, cycles:count%s", label, total, line);
  endtask

  // stimulus
  initial begin
    drive_reset_inputs();
    for (int i = 0; i < RING; i++) begin
      issue_ring[i] = 1'b0;
    end
    for (int kind = 0; kind < 6; kind++) begin
      for (int i = 0; i < MAX_LATENCY; i++) begin
        histogram[kind][i] = 0;
      end
    end
    #50.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    #300.0;

    // Fill the skid buffer while the engine is disabled
    $display("latency: windows offered before the enable, so two wait in the skid buffer");
    offer_percent = 100;
    write_register(REG_CTRL, 32'h1);
    run_cycles(150);
    $display("latency: cycle %0d, windows every cycle after the stall, %0d accepted", cycle, accepted);

    // gaps in the window stream
    offer_percent = 60;
    run_cycles(150);
    $display("latency: cycle %0d, windows in 60%% of cycles, %0d accepted", cycle, accepted);

    // Hold the results until the credit runs out, twice
    for (int round = 0; round < 2; round++) begin
      offer_percent = 100;
      consumer_ready = 1'b0;
      run_cycles(250);
      $display("latency: cycle %0d, results held, %0d accepted", cycle, accepted);
      consumer_ready = 1'b1;
      run_cycles(200);
      $display("latency: cycle %0d, results taken again, %0d accepted", cycle, accepted);
    end

    // Stop offering and let the array empty
    offer_percent = 0;
    run_cycles(60);
    $display("latency: cycle %0d, %0d accepted, %0d issued, %0d at column 7", cycle, accepted, issued, arrivals);

    show("accepted while running, skid empty", EMPTY);
    show("accepted while running, one window ahead in the skid", AHEAD);
    show("accepted while running, all", RUNNING);
    show("accepted while stopped (stall), issue to column 7", STALL_ISSUE);
    show("accepted while running then held by a stop, handshake to column 7", HELD);
    show("accepted while running then held by a stop, issue to column 7", HELD_ISSUE);
    $display("latency: windows written into skid entry 1, %0d accepted while stopped, %0d while running",
             entry1_stalled, entry1_running);
    if (held_total > 0) begin
      $display("latency: note, %0d windows were accepted in the last running cycle of a pass and then waited for a stop",
               held_total);
    end
    $display("latency: worst %0d cycles for windows accepted while running, limit %0d", worst, LIMIT);

    // Every accepted window must arrive, and both cases must be seen
    if (accepted == 0 || arrivals != accepted) begin
      error($sformatf("%0d windows accepted but %0d reached column 7", accepted, arrivals));
    end
    if (histogram[AHEAD][LIMIT] == 0) begin
      error("no window passed through the skid buffer with one window ahead");
    end
    if (histogram[EMPTY][LIMIT - 1] == 0) begin
      error("no window passed the skid buffer while it was empty");
    end
    if (stalled_total == 0) begin
      error("no stall was seen");
    end
    if (errors == 0) begin
      $display("latency: PASS");
      $finish(0);
    end
    $display("latency: FAIL (%0d errors)", errors);
    $finish(1);
  end

  // watchdog
  initial begin
    #20000.0;
    $display("latency: watchdog at %0.1f ns", $realtime);
    $display("latency: FAIL");
    $finish(1);
  end

endmodule
