// Core side of the configuration and status crossings

module sme_core_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        config_req,
  input  logic [32:0] config_hold,
  output logic        config_ack,
  input  logic        status_ack,
  output logic        status_req,
  output logic [12:0] status_snapshot,
  input  logic        core_idle,
  input  logic        pass_done,
  input  logic        done_err,
  input  logic        done_sat,
  output logic        enable,
  output logic        loaded,
  output logic        config_wait,
  output logic [8:0]  pass_len,
  output logic [15:0] rq_scale,
  output logic [5:0]  rq_shift
);

  logic        req_sync;
  logic        armed;
  logic        ack;
  logic        copy;
  logic        seq;
  logic        check;
  logic        pending;
  logic        load;
  logic [30:0] staged;
  logic [30:0] active;
  logic        ack_sync;
  logic        snapshot_load;
  logic        fresh;
  logic [3:0]  pass_count;
  logic [3:0]  err_count;
  logic [11:0] snapshot;
  logic        sat_seen;
  logic        snapshot_sat;
  logic        staged_clk;
  logic        active_clk;
  logic        snapshot_clk;

  // Configuration request
  sme_sync2 u_sync_req (
    .clk      (clk),
    .data_in  (config_req),
    .data_out (req_sync)
  );

  // A request is copied only once it has been seen low since the core reset
  // ended. A request still high at the end of the reset belongs to a send
  // that the reset cut off: it is acknowledged without a copy, and the APB
  // side then sends the latest configuration again.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (~req_sync) begin
      armed <= 1'b1;
    end
  end

  assign copy = req_sync & armed & ~ack & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= 1'b0;
      enable <= 1'b0;
      loaded <= 1'b0;
      seq <= 1'b0;
      check <= 1'b0;
    end else begin
      ack <= req_sync;
      check <= copy;
      if (copy) begin
        enable <= config_hold[0];
        loaded <= 1'b1;
        seq <= config_hold[32];
      end
    end
  end

  assign config_ack = ack;

  // Staged pass length, scale and shift
  sme_clock_gate u_gate_staged (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= config_hold[31:1];
  end

  // Compare one cycle after the copy, load while no pass is in flight
  assign load = pending & core_idle & ~check;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (check) begin
      pending <= (staged != active);
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  sme_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      active <= {6'd0, 16'd1, 9'd64};
    end else begin
      active <= staged;
    end
  end

  assign config_wait = check | pending;
  assign pass_len = active[8:0];
  assign rq_scale = active[24:9];
  assign rq_shift = active[30:25];

  // Completed passes, wrapping
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_count <= 4'd0;
      err_count <= 4'd0;
    end else if (pass_done) begin
      pass_count <= pass_count + 4'd1;
      err_count <= err_count + {3'd0, done_err};
    end
  end

  // Status request, running continuously
  sme_sync2 u_sync_ack (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (ack_sync)
  );

  assign snapshot_load = ~reset & ~status_req & ~ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_req <= 1'b0;
      fresh <= 1'b1;
    end else if (snapshot_load) begin
      status_req <= 1'b1;
      fresh <= 1'b0;
    end else if (ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // Snapshot has no reset, so it stays stable while the far side may still sample it
  sme_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {enable, fresh, seq, core_idle & ~config_wait, err_count, pass_count};
  end

  // Saturation of a pass completed since the last snapshot, taken into the
  // next snapshot; a completion in the cycle of a snapshot waits for the
  // one after it
  always_ff @(posedge clk) begin
    if (reset) begin
      sat_seen <= 1'b0;
    end else begin
      sat_seen <= (sat_seen & ~snapshot_load) | (pass_done & done_sat);
    end
  end

  // Held with the snapshot, without a reset
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_sat <= sat_seen;
    end
  end

  assign status_snapshot = {snapshot_sat, snapshot};

endmodule
