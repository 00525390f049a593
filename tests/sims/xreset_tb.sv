// Four-state reset simulation of the engine

`timescale 1ns/1ps

module xreset_tb;

  import sme_pkg::*;

  localparam real RESET_NS = 50.0;
  localparam real IDLE_NS = 400.0;
  localparam int PASS_WINDOWS = 64;
  localparam int RING = 32;

  localparam string SIM = "xreset";

  `include "engine_harness.svh"

  // run state
  int core_samples = 0;
  int apb_samples = 0;
  int core_edges = 0;
  int apb_edges = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  real core_armed_ns;
  real apb_armed_ns;
  longint cycle = 0;
  bit feeding = 1'b0;
  int offered = 0;
  int accepted = 0;
  int issued = 0;
  int beats = 0;
  int lasts = 0;
  logic issue_ring [RING];
  logic [TILE_WGT_BITS-1:0] slice_ring [RING][TILES];

  // report an unknown output
  task automatic flag(string domain, string name, string value);
    error($sformatf("%s output %s = %s", domain, name, value));
  endtask

  // Check the core outputs in the middle of every clk phase
  task automatic check_core();
    core_samples++;
    if ($isunknown(win_ready)) flag("core", "win_ready", $sformatf("%b", win_ready));
    if ($isunknown(win_issue)) flag("core", "win_issue", $sformatf("%b", win_issue));
    if ($isunknown(res_valid)) flag("core", "res_valid", $sformatf("%b", res_valid));
    if ($isunknown(res_last)) flag("core", "res_last", $sformatf("%b", res_last));
    if ($isunknown(scan_out)) flag("core", "scan_out", $sformatf("%b", scan_out));
  endtask

  task automatic check_apb();
    apb_samples++;
    if ($isunknown(pready)) flag("apb", "pready", $sformatf("%b", pready));
    if ($isunknown(pslverr)) flag("apb", "pslverr", $sformatf("%b", pslverr));
  endtask

  always @(posedge clk) begin
    #0.25;
    if (core_armed) check_core();
    #0.5;
    if (core_armed) check_core();
  end

  always @(posedge pclk) begin
    #2.5;
    if (apb_armed) check_apb();
    #5.0;
    if (apb_armed) check_apb();
  end

  // Arm each domain once its reset has acted: 3 edges to the internal reset and one to clear
  always @(posedge clk) begin
    if (!rst_n && !core_armed) begin
      core_edges++;
      if (core_edges == 4) begin
        #0.1;
        core_armed = 1'b1;
        core_armed_ns = $realtime;
        $display("xreset: core outputs checked from %0.1f ns (4th clk edge of reset)", $realtime);
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn && !apb_armed) begin
      apb_edges++;
      if (apb_edges == 4) begin
        #0.1;
        apb_armed = 1'b1;
        apb_armed_ns = $realtime;
        $display("xreset: APB outputs checked from %0.1f ns (4th pclk edge of reset)", $realtime);
      end
    end
  end

  // Weight feeder and window source, driven just after each clk edge
  always @(posedge clk) begin
    logic [32*((TILE_WGT_BITS+31)/32)-1:0] random_words;
    int slot;
    int column;
    #0.1;
    cycle++;
    slot = int'(cycle % RING);

    // count the handshake and the issue of this cycle
    if (feeding && win_valid && win_ready === 1'b1) begin
      accepted++;
    end
    if (win_issue === 1'b1) begin
      issued++;
    end
    issue_ring[slot] = (win_issue === 1'b1);
    for (int t = 0; t < TILES; t++) begin
      for (int word = 0; word < (TILE_WGT_BITS + 31) / 32; word++) begin
        random_words[32*word +: 32] = $urandom;
      end
      slice_ring[slot][t] = random_words[TILE_WGT_BITS-1:0];
    end

    // Drive the beat of tile (r, c) in cycle t+2+c for a window issued in cycle t
    for (int t = 0; t < TILES; t++) begin
      column = t % COLS;
      wgt_valid[t] = issue_ring[int'((cycle - 2 - column + RING) % RING)];
      wgt_data[TILE_WGT_BITS*t +: TILE_WGT_BITS] = slice_ring[int'((cycle - 2 - column + RING) % RING)][t];
    end

    // offer windows until the pass is accepted
    if (feeding && accepted < PASS_WINDOWS) begin
      win_valid = 1'b1;
      for (int word = 0; word < WIN_BITS / 32; word++) begin
        win_data[32*word +: 32] = $urandom;
      end
    end else begin
      win_valid = 1'b0;
    end

    // count result beats
    if (res_valid === 1'b1 && res_ready) begin
      beats++;
      if ($isunknown(res_data)) begin
        error($sformatf("res_data = %h on a result beat", res_data));
      end
      if (res_last === 1'b1) begin
        lasts++;
      end
    end
  end

  // stimulus
  initial begin
    // Inputs known from power-up, every register left at X
    drive_reset_inputs();
    for (int i = 0; i < RING; i++) begin
      issue_ring[i] = 1'b0;
    end
    $display("xreset: rst_n and presetn low from power-up, clk 1 ns, pclk 10 ns");

    // Release both resets after the minimum length
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xreset: rst_n and presetn released at %0.1f ns", $realtime);

    // idle with both clocks running
    #(IDLE_NS);
    $display("xreset: idle to %0.1f ns, %0d core and %0d APB samples, %0d unknown", $realtime,
             core_samples, apb_samples, errors);

    // Read the reset values, which no write has set
    expect_register(REG_PASS_LEN, 32'd64);
    expect_register(REG_RQ_SCALE, 32'd1);
    expect_register(REG_RQ_SHIFT, 32'd0);
    expect_register(REG_CTRL, 32'd0);

    // Enable with the reset configuration, so that an unknown reset value shows at the ports
    write_register(REG_CTRL, 32'h1);
    $display("xreset: enabled with PASS_LEN %0d at %0.1f ns", PASS_WINDOWS, $realtime);

    // one pass of windows and its results
    feeding = 1'b1;
    fork
      begin
        wait (lasts == 1);
      end
      begin
        #5000.0;
      end
    join_any
    disable fork;
    $display("xreset: %0d windows accepted, %0d issued, %0d result beats, %0d last at %0.1f ns",
             accepted, issued, beats, lasts, $realtime);
    if (accepted != PASS_WINDOWS || issued != PASS_WINDOWS || beats != BEATS || lasts != 1) begin
      errors++;
      $display("xreset: expected %0d windows and %0d beats with one last", PASS_WINDOWS, BEATS);
    end

    // Stop and stay quiet for a while
    write_register(REG_CTRL, 32'h0);
    #(IDLE_NS);
    $display("xreset: end at %0.1f ns, %0d core and %0d APB samples", $realtime, core_samples, apb_samples);
    if (!core_armed || !apb_armed || core_samples == 0 || apb_samples == 0) begin
      errors++;
      $display("xreset: a domain was never checked");
    end
    if (errors == 0) begin
      $display("xreset: PASS");
      $finish(0);
    end
    $display("xreset: FAIL (%0d errors)", errors);
    $finish(1);
  end

endmodule
