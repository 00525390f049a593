// APB registers

module sme_apb_regs (
  input  logic        pclk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        config_req,
  output logic [32:0] config_hold,
  input  logic        config_ack,
  input  logic        status_req,
  input  logic [11:0] status_snapshot,
  output logic        status_ack,
  input  logic        core_reset
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_PASS_LEN = 12'h004;
  localparam logic [11:0] ADDR_RQ_SCALE = 12'h008;
  localparam logic [11:0] ADDR_RQ_SHIFT = 12'h00c;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h014;

  logic        ack_sync;
  logic        req_sync;
  logic        core_reset_sync;
  logic        core_reset_prev;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        access_start;
  logic        write_done;
  logic        select_ctrl;
  logic        select_pass_len;
  logic        select_rq_scale;
  logic        select_rq_shift;
  logic        select_status;
  logic        select_pass_count;
  logic        mapped;
  logic        config_locked;
  logic        pass_len_bad;
  logic        rq_shift_bad;
  logic        write_error;
  logic [31:0] read_data;
  logic        ctrl_enable;
  logic [8:0]  pass_len;
  logic [15:0] rq_scale;
  logic [5:0]  rq_shift;
  logic        config_write;
  logic        send_pending;
  logic        send_start;
  logic        seq;
  logic        capture;
  logic        capture_q;
  logic [11:0] snapshot;
  logic        baseline;
  logic [3:0]  last_pass;
  logic [3:0]  last_err;
  logic        count_update;
  logic [31:0] pass_count;
  logic        align_err;
  logic        align_set;
  logic        align_clear;
  logic        config_busy;
  logic [1:0]  reports;
  logic        report_quiet;
  logic        quiet;
  logic        idle;
  logic        prdata_clk;
  logic        pass_len_clk;
  logic        rq_scale_clk;
  logic        rq_shift_clk;
  logic        hold_clk;
  logic        snapshot_clk;
  logic        pass_count_clk;

  // Synchronizers
  sme_sync2 u_sync_ack (
    .clk      (pclk),
    .data_in  (config_ack),
    .data_out (ack_sync)
  );

  sme_sync2 u_sync_req (
    .clk      (pclk),
    .data_in  (status_req),
    .data_out (req_sync)
  );

  sme_sync2 u_sync_core_reset (
    .clk      (pclk),
    .data_in  (core_reset),
    .data_out (core_reset_sync)
  );

  // Address decode
  assign select_ctrl = (paddr == ADDR_CTRL);
  assign select_pass_len = (paddr == ADDR_PASS_LEN);
  assign select_rq_scale = (paddr == ADDR_RQ_SCALE);
  assign select_rq_shift = (paddr == ADDR_RQ_SHIFT);
  assign select_status = (paddr == ADDR_STATUS);
  assign select_pass_count = (paddr == ADDR_PASS_COUNT);
  assign mapped = select_ctrl | select_pass_len | select_rq_scale | select_rq_shift | select_status | select_pass_count;

  // Write checks
  assign config_locked = ctrl_enable | ~idle;
  assign pass_len_bad = (|pwdata[31:9]) | (pwdata[8] & (|pwdata[7:0])) | (~pwdata[8] & ~(|pwdata[7:6]));
  assign rq_shift_bad = (|pwdata[31:6]) | (pwdata[5:0] > 6'd47);

  always_comb begin
    write_error = 1'b1;
    if (select_ctrl) begin
      write_error = |pwdata[31:1];
    end
    if (select_pass_len) begin
      write_error = pass_len_bad | config_locked;
    end
    if (select_rq_scale) begin
      write_error = (|pwdata[31:16]) | config_locked;
    end
    if (select_rq_shift) begin
      write_error = rq_shift_bad | config_locked;
    end
    if (select_status) begin
      write_error = (|pwdata[31:3]) | (|pwdata[1:0]);
    end
  end

  // Read multiplexer
  always_comb begin
    read_data = 32'd0;
    if (select_ctrl) begin
      read_data = {31'd0, ctrl_enable};
    end
    if (select_pass_len) begin
      read_data = {23'd0, pass_len};
    end
    if (select_rq_scale) begin
      read_data = {16'd0, rq_scale};
    end
    if (select_rq_shift) begin
      read_data = {26'd0, rq_shift};
    end
    if (select_status) begin
      read_data = {29'd0, align_err, core_reset_sync, idle};
    end
    if (select_pass_count) begin
      read_data = pass_count;
    end
  end

  // One wait state, decision in the first access cycle
  assign access_start = psel & penable & ~pready_q;

  always_ff @(posedge pclk) begin
    if (reset) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= access_start;
      if (access_start) begin
        pslverr_q <= pwrite ? write_error : ~mapped;
      end
    end
  end

  sme_clock_gate u_gate_prdata (
    .clk         (pclk),
    .enable      (access_start | reset),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (reset | pwrite) begin
      prdata_q <= 32'd0;
    end else begin
      prdata_q <= read_data;
    end
  end

  assign pready = pready_q & ~reset;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q;

  // Register writes when the transfer completes
  assign write_done = psel & penable & pready & pwrite & ~pslverr_q;
  assign config_write = write_done & (select_ctrl | select_pass_len | select_rq_scale | select_rq_shift);

  always_ff @(posedge pclk) begin
    if (reset) begin
      ctrl_enable <= 1'b0;
    end else if (write_done & select_ctrl) begin
      ctrl_enable <= pwdata[0];
    end
  end

  sme_clock_gate u_gate_pass_len (
    .clk         (pclk),
    .enable      ((write_done & select_pass_len) | reset),
    .test_enable (scan_en),
    .gated_clk   (pass_len_clk)
  );

  always_ff @(posedge pass_len_clk) begin
    if (reset) begin
      pass_len <= 9'd64;
    end else begin
      pass_len <= pwdata[8:0];
    end
  end

  sme_clock_gate u_gate_rq_scale (
    .clk         (pclk),
    .enable      ((write_done & select_rq_scale) | reset),
    .test_enable (scan_en),
    .gated_clk   (rq_scale_clk)
  );

  always_ff @(posedge rq_scale_clk) begin
    if (reset) begin
      rq_scale <= 16'd1;
    end else begin
      rq_scale <= pwdata[15:0];
    end
  end

  sme_clock_gate u_gate_rq_shift (
    .clk         (pclk),
    .enable      ((write_done & select_rq_shift) | reset),
    .test_enable (scan_en),
    .gated_clk   (rq_shift_clk)
  );

  always_ff @(posedge rq_shift_clk) begin
    if (reset) begin
      rq_shift <= 6'd0;
    end else begin
      rq_shift <= pwdata[5:0];
    end
  end

  // Send the whole configuration after a write and after either reset
  assign send_start = send_pending & ~config_req & ~ack_sync;

  always_ff @(posedge pclk) begin
    if (reset) begin
      send_pending <= 1'b1;
      config_req <= 1'b0;
      seq <= 1'b0;
      core_reset_prev <= 1'b0;
    end else begin
      send_pending <= config_write | (core_reset_prev & ~core_reset_sync) | (send_pending & ~send_start);
      core_reset_prev <= core_reset_sync;
      if (send_start) begin
        config_req <= 1'b1;
        seq <= ~seq;
      end else if (ack_sync) begin
        config_req <= 1'b0;
      end
    end
  end

  // Hold register has no reset, so it stays stable while the core may still copy it
  sme_clock_gate u_gate_hold (
    .clk         (pclk),
    .enable      (send_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    config_hold <= {~seq, rq_shift, rq_scale, pass_len, ctrl_enable};
  end

  // Status capture
  assign capture = req_sync & ~status_ack;

  always_ff @(posedge pclk) begin
    if (reset) begin
      status_ack <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      status_ack <= req_sync;
      capture_q <= capture;
    end
  end

  sme_clock_gate u_gate_snapshot (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= status_snapshot;
  end

  // Pass and error counts, a fresh or first snapshot only sets the baseline
  assign count_update = capture_q & baseline & ~snapshot[10];
  assign align_set = count_update & (snapshot[7:4] != last_err);
  assign align_clear = write_done & select_status & pwdata[2];

  always_ff @(posedge pclk) begin
    if (reset) begin
      baseline <= 1'b0;
      last_pass <= 4'd0;
      last_err <= 4'd0;
      align_err <= 1'b0;
    end else begin
      align_err <= align_set | (align_err & ~align_clear);
      if (capture_q) begin
        baseline <= 1'b1;
        last_pass <= snapshot[3:0];
        last_err <= snapshot[7:4];
      end
    end
  end

  sme_clock_gate u_gate_pass_count (
    .clk         (pclk),
    .enable      (count_update | reset),
    .test_enable (scan_en),
    .gated_clk   (pass_count_clk)
  );

  always_ff @(posedge pass_count_clk) begin
    if (reset) begin
      pass_count <= 32'd0;
    end else begin
      pass_count <= pass_count + {28'd0, snapshot[3:0] - last_pass};
    end
  end

  // Count reports that show the core disabled and idle after every send it was given
  assign config_busy = config_req | ack_sync;
  assign report_quiet = (snapshot[9] == seq) & snapshot[8] & ~snapshot[11];

  always_ff @(posedge pclk) begin
    if (reset | config_busy | ctrl_enable) begin
      reports <= 2'd0;
    end else if (capture_q) begin
      if (~report_quiet) begin
        reports <= 2'd0;
      end else if (reports != 2'd2) begin
        reports <= reports + 2'd1;
      end
    end
  end

  // Quiet holds through later sends, which all carry enable 0, until enable is set again
  always_ff @(posedge pclk) begin
    if (reset | ctrl_enable) begin
      quiet <= 1'b0;
    end else if (reports == 2'd2) begin
      quiet <= 1'b1;
    end
  end

  assign idle = core_reset_sync | quiet;

endmodule
