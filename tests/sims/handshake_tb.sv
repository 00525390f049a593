// Clock-crossing handshake simulation

`timescale 1ns/1ps

module handshake_tb;

  import sme_pkg::*;

  localparam string SIM = "handshake";

  localparam real POWER_UP_RESET_NS = 150.0;
  localparam real ARM_NS = 120.0;
  localparam real RESET_NS = 60.0;
  localparam real SETTLE_NS = 400.0;
  localparam real IDLE_LIMIT_NS = 3000.0;

  // Minimum case counts
  localparam int MIN_CONFIG_HANDSHAKES = 40;
  localparam int MIN_STATUS_HANDSHAKES = 150;
  localparam int MIN_WRITES_IN_FLIGHT = 8;
  localparam int MIN_CORE_RESETS_IN_FLIGHT = 3;
  localparam int MIN_APB_RESETS_IN_FLIGHT = 3;

  `include "engine_harness.svh"

  // Crossing nets inside the engine
  wire config_req_net = dut.config_req;
  wire config_ack_net = dut.config_ack;
  wire [32:0] config_hold_net = dut.config_hold;
  wire status_req_net = dut.status_req;
  wire status_ack_net = dut.status_ack;
  wire [12:0] status_snapshot_net = dut.status_snapshot;
  wire core_reset_net = dut.core_reset;
  wire apb_reset_net = dut.apb_reset;

  // Core's copy of the configuration
  wire core_enable_net = dut.enable;
  wire [8:0] core_pass_len_net = dut.pass_len;
  wire [15:0] core_rq_scale_net = dut.rq_scale;
  wire [5:0] core_rq_shift_net = dut.rq_shift;

  // Samples before each edge, newest first
  localparam int DEPTH = 4;

  logic [DEPTH-1:0] p_creq;
  logic [DEPTH-1:0] p_cack;
  logic [DEPTH-1:0] p_sreq;
  logic [DEPTH-1:0] p_sack;
  logic [DEPTH-1:0] p_reset;
  int p_filled = 0;

  logic [DEPTH-1:0] c_creq;
  logic [DEPTH-1:0] c_cack;
  logic [DEPTH-1:0] c_sreq;
  logic [DEPTH-1:0] c_sack;
  logic [DEPTH-1:0] c_reset;
  logic [32:0] c_hold [DEPTH];
  logic [12:0] c_snapshot [DEPTH];
  int c_filled = 0;

  bit armed = 1'b0;

  // Case counts
  int config_handshakes = 0;
  int status_handshakes = 0;
  int hold_changes = 0;
  int snapshot_changes = 0;
  int writes_in_flight = 0;
  int core_resets_in_flight = 0;
  int apb_resets_in_flight = 0;
  int steps = 0;

  // Expected register values
  logic ctrl_value = 1'b0;
  logic [8:0] pass_len_value = 9'd64;
  logic [15:0] rq_scale_value = 16'd1;
  logic [5:0] rq_shift_value = 6'd0;

  // Count a broken rule, and stop at the first one in a fault run
  function automatic void rule_error(string message);
    error(message);
    if ($test$plusargs("stop_on_error")) begin
      $display("handshake: FAIL (stopped at the first error)");
      $finish(1);
    end
  endfunction

  // Bit 0 is the sample before edge k, so a change between bits 1 and 0 was
  // made by edge k-1. The first synchronizer flop took bit 3 at edge k-3, and
  // the change must follow that value. Bit 2 may differ, because a reset on
  // the far side can clear its signal after the first flop took it.
  function automatic bit changed(logic [DEPTH-1:0] x);
    return x[0] !== x[1];
  endfunction

  function automatic bit awaited(logic [DEPTH-1:0] x, logic value);
    return x[3] === value;
  endfunction

  // Request goes opposite to the synchronized acknowledge
  function automatic void check_request(string name, logic [DEPTH-1:0] req, logic [DEPTH-1:0] ack,
                                        logic [DEPTH-1:0] reset, string clock);
    if (changed(req) && reset[1] !== 1'b1 && !awaited(ack, ~req[0])) begin
      rule_error($sformatf("%s went to %b at a %s edge with the acknowledge at %b before the edge two edges ahead of it",
                      name, req[0], clock, ack[3]));
    end
  endfunction

  // Acknowledge follows the synchronized request
  function automatic void check_acknowledge(string name, logic [DEPTH-1:0] ack, logic [DEPTH-1:0] req,
                                            logic [DEPTH-1:0] reset, string clock);
    if (changed(ack) && reset[1] !== 1'b1 && !awaited(req, ack[0])) begin
      rule_error($sformatf("%s went to %b at a %s edge with the request at %b before the edge two edges ahead of it",
                      name, ack[0], clock, req[3]));
    end
  endfunction

  function automatic void check_known(string name, logic [32:0] value, string clock);
    if ($isunknown(value)) begin
      rule_error($sformatf("%s is unknown before a %s edge", name, clock));
    end
  endfunction

  // Sample 0.1 ns before each pclk edge, where no clk edge lies between
  always @(posedge pclk) begin
    #9.9;
    p_creq = {p_creq[DEPTH-2:0], config_req_net};
    p_cack = {p_cack[DEPTH-2:0], config_ack_net};
    p_sreq = {p_sreq[DEPTH-2:0], status_req_net};
    p_sack = {p_sack[DEPTH-2:0], status_ack_net};
    p_reset = {p_reset[DEPTH-2:0], apb_reset_net};
    if (armed) begin
      check_known("config_req", {32'd0, config_req_net}, "pclk");
      check_known("config_ack", {32'd0, config_ack_net}, "pclk");
      check_known("status_req", {32'd0, status_req_net}, "pclk");
      check_known("status_ack", {32'd0, status_ack_net}, "pclk");
      check_known("the APB reset", {32'd0, apb_reset_net}, "pclk");
      if (p_filled < DEPTH) begin
        p_filled++;
      end else begin
        check_request("config_req", p_creq, p_cack, p_reset, "pclk");
        check_acknowledge("status_ack", p_sack, p_sreq, p_reset, "pclk");
        if (p_creq[1] === 1'b1 && p_creq[0] === 1'b0 && p_reset[1] !== 1'b1) begin
          config_handshakes++;
        end
        if (p_reset[0] === 1'b1 && p_reset[1] !== 1'b1 && p_creq[0] === 1'b1) begin
          apb_resets_in_flight++;
        end
      end
    end
  end

  // Sample 0.05 ns before each clk edge
  always @(posedge clk) begin
    #0.95;
    c_creq = {c_creq[DEPTH-2:0], config_req_net};
    c_cack = {c_cack[DEPTH-2:0], config_ack_net};
    c_sreq = {c_sreq[DEPTH-2:0], status_req_net};
    c_sack = {c_sack[DEPTH-2:0], status_ack_net};
    c_reset = {c_reset[DEPTH-2:0], core_reset_net};
    for (int i = DEPTH - 1; i > 0; i--) begin
      c_hold[i] = c_hold[i-1];
      c_snapshot[i] = c_snapshot[i-1];
    end
    c_hold[0] = config_hold_net;
    c_snapshot[0] = status_snapshot_net;
    if (armed) begin
      check_known("the core reset", {32'd0, core_reset_net}, "clk");
      if (p_filled == DEPTH && c_filled < DEPTH) begin
        c_filled++;
      end else if (c_filled == DEPTH) begin
        check_acknowledge("config_ack", c_cack, c_creq, c_reset, "clk");
        check_request("status_req", c_sreq, c_sack, c_reset, "clk");
        if (c_sreq[1] === 1'b1 && c_sreq[0] === 1'b0 && c_reset[1] !== 1'b1) begin
          status_handshakes++;
        end
        if (c_reset[0] === 1'b1 && c_reset[1] !== 1'b1 && c_creq[0] === 1'b1) begin
          core_resets_in_flight++;
        end
        // Hold data only while the request is low. The first load of the hold
        // and the snapshot, which have no reset, is not checked.
        if (c_hold[0] !== c_hold[1] && !$isunknown(c_hold[1])) begin
          hold_changes++;
          if (c_creq[1] !== 1'b0) begin
            rule_error($sformatf("config_hold changed from %h to %h at a clk edge before which config_req was %b",
                            c_hold[1], c_hold[0], c_creq[1]));
          end
        end
        // Snapshot held until the acknowledge has returned low
        if (c_snapshot[0] !== c_snapshot[1] && !$isunknown(c_snapshot[1])) begin
          snapshot_changes++;
          if (c_sreq[1] !== 1'b0 || !awaited(c_sack, 1'b0)) begin
            rule_error($sformatf("status_snapshot changed at a clk edge with status_req at %b before it and status_ack at %b before the edge two edges ahead of it",
                            c_sreq[1], c_sack[3]));
          end
        end
      end
    end
  end

  // Write a configuration register
  task automatic send_write(logic [11:0] address, logic [31:0] data);
    write_register(address, data);
    if (config_req_net === 1'b1 || dut.u_apb_regs.ack_sync === 1'b1) begin
      writes_in_flight++;
    end
    case (address)
      REG_CTRL: ctrl_value = data[0];
      REG_PASS_LEN: pass_len_value = data[8:0];
      REG_RQ_SCALE: rq_scale_value = data[15:0];
      REG_RQ_SHIFT: rq_shift_value = data[5:0];
      default: ;
    endcase
  endtask

  // Wait for STATUS.idle
  task automatic wait_idle();
    logic [31:0] value;
    logic slave_error;
    real start;
    start = $realtime;
    forever begin
      apb_transfer(1'b0, REG_STATUS, 32'h0, value, slave_error);
      if (value[0] === 1'b1) begin
        return;
      end
      if ($realtime - start > IDLE_LIMIT_NS) begin
        error($sformatf("STATUS.idle still 0 %0.1f ns after the wait began", $realtime - start));
        return;
      end
    end
  endtask

  // Compare the core's copy once the sends have settled
  task automatic check_copy(string step);
    #(SETTLE_NS);
    steps++;
    $display("handshake: step %0d (%s) checked at %0.1f ns, %0d errors so far", steps, step, $realtime, errors);
    if (core_enable_net !== ctrl_value || core_pass_len_net !== pass_len_value ||
        core_rq_scale_net !== rq_scale_value || core_rq_shift_net !== rq_shift_value) begin
      error($sformatf("after %s the core holds enable %b, PASS_LEN %0d, RQ_SCALE %0d, RQ_SHIFT %0d; expected %b, %0d, %0d, %0d",
                      step, core_enable_net, core_pass_len_net, core_rq_scale_net, core_rq_shift_net,
                      ctrl_value, pass_len_value, rq_scale_value, rq_shift_value));
    end
  endtask

  // Expect the APB reset values
  task automatic apb_reset_values();
    ctrl_value = 1'b0;
    pass_len_value = 9'd64;
    rq_scale_value = 16'd1;
    rq_shift_value = 6'd0;
  endtask

  // Pull reset pins low after a write
  task automatic reset_after_write(bit core, bit apb, real delay_ns, logic [11:0] address,
                                   logic [31:0] data);
    send_write(address, data);
    #(delay_ns);
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    if (apb) apb_reset_values();
  endtask

  initial begin
    drive_reset_inputs();
    $display("handshake: rst_n and presetn low from power-up, clk 1 ns, pclk 10 ns");
    #(ARM_NS);
    armed = 1'b1;
    #(POWER_UP_RESET_NS - ARM_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    check_copy("power-up");

    // Send one at a time
    wait_idle();
    send_write(REG_PASS_LEN, 32'd100);
    #(SETTLE_NS);
    send_write(REG_RQ_SCALE, 32'd12345);
    #(SETTLE_NS);
    send_write(REG_RQ_SHIFT, 32'd17);
    check_copy("single sends");

    // Write back to back, each write meeting the previous send
    for (int round = 0; round < 4; round++) begin
      wait_idle();
      send_write(REG_PASS_LEN, 32'd64 + 32'd37 * round);
      send_write(REG_RQ_SCALE, 32'd1000 + 32'd4099 * round);
      send_write(REG_RQ_SHIFT, 32'd5 + 32'd11 * round);
      send_write(REG_CTRL, 32'd1);
      send_write(REG_CTRL, 32'd0);
      check_copy($sformatf("back-to-back round %0d", round));
    end
    send_write(REG_CTRL, 32'd1);
    send_write(REG_CTRL, 32'd0);
    send_write(REG_CTRL, 32'd1);
    check_copy("enable toggled");
    send_write(REG_CTRL, 32'd0);
    check_copy("enable cleared");

    // Cut sends off by a core reset
    for (int offset = 0; offset < 5; offset++) begin
      wait_idle();
      reset_after_write(1'b1, 1'b0, 7.0 * offset, REG_PASS_LEN, 32'd200 - 32'd9 * offset);
      check_copy($sformatf("a core reset %0.1f ns after a write", 7.0 * offset));
    end

    // Cut sends off by an APB reset
    for (int offset = 0; offset < 5; offset++) begin
      wait_idle();
      send_write(REG_RQ_SCALE, 32'd777 + 32'd1000 * offset);
      reset_after_write(1'b0, 1'b1, 7.0 * offset, REG_RQ_SHIFT, 32'd40 - 32'd3 * offset);
      check_copy($sformatf("an APB reset %0.1f ns after a write", 7.0 * offset));
    end

    // Cut sends off by both resets
    for (int offset = 0; offset < 3; offset++) begin
      wait_idle();
      send_write(REG_PASS_LEN, 32'd150 + 32'd20 * offset);
      reset_after_write(1'b1, 1'b1, 10.0 * offset, REG_CTRL, 32'd1);
      check_copy($sformatf("both resets %0.1f ns after a write", 10.0 * offset));
    end

    $display("handshake: %0d steps, %0d configuration and %0d status handshakes, %0d hold and %0d snapshot changes",
             steps, config_handshakes, status_handshakes, hold_changes, snapshot_changes);
    $display("handshake: %0d writes met a send in flight; %0d core and %0d APB resets began with config_req high",
             writes_in_flight, core_resets_in_flight, apb_resets_in_flight);
    if (config_handshakes < MIN_CONFIG_HANDSHAKES || status_handshakes < MIN_STATUS_HANDSHAKES ||
        writes_in_flight < MIN_WRITES_IN_FLIGHT || core_resets_in_flight < MIN_CORE_RESETS_IN_FLIGHT ||
        apb_resets_in_flight < MIN_APB_RESETS_IN_FLIGHT) begin
      errors++;
      $display("handshake: a case count is under its minimum (%0d, %0d, %0d, %0d, %0d)",
               MIN_CONFIG_HANDSHAKES, MIN_STATUS_HANDSHAKES, MIN_WRITES_IN_FLIGHT,
               MIN_CORE_RESETS_IN_FLIGHT, MIN_APB_RESETS_IN_FLIGHT);
    end
    if (errors == 0) begin
      $display("handshake: PASS");
      $finish(0);
    end
    $display("handshake: FAIL (%0d errors)", errors);
    $finish(1);
  end

endmodule
