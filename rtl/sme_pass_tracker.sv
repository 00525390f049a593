// Result beat and error tracker

module sme_pass_tracker
  import sme_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            drain_valid,
  input  logic [ROWS-1:0] drain_err,
  input  logic [ROWS-1:0] row_sat,
  input  logic            pass_done,
  output logic            write_valid,
  output logic            write_last,
  output logic            done_err,
  output logic            done_sat
);

  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int DELAY = 4;
  localparam int QUEUE_DEPTH = 4;

  logic [BEAT_BITS-1:0]         beat;
  logic                         beat_last;
  logic                         beat_err;
  logic                         pass_err;
  logic [DELAY-1:0]             valid_delay;
  logic [DELAY-1:0]             last_delay;
  logic [QUEUE_DEPTH-1:0]       err_queue;
  logic [1:0]                   write_pointer;
  logic [1:0]                   read_pointer;
  logic                         sat_valid;
  logic                         sat_last;
  logic                         sat_pass;
  logic                         pass_sat;
  logic [QUEUE_DEPTH-1:0]       sat_queue;

  // Beat counter
  assign beat_last = drain_valid & (beat == BEAT_BITS'(BEATS - 1));
  assign beat_err = |drain_err;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
      pass_err <= 1'b0;
    end else if (drain_valid) begin
      beat <= beat_last ? '0 : beat + BEAT_BITS'(1);
      pass_err <= ~beat_last & (pass_err | beat_err);
    end
  end

  // Match the requantizer latency
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
      last_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY-2:0], drain_valid};
      last_delay <= {last_delay[DELAY-2:0], beat_last};
    end
  end

  assign write_valid = valid_delay[DELAY-1];
  assign write_last = last_delay[DELAY-1];

  // Error flag for each pass between its last drain beat and its last result
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (beat_last) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pass_done) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_last) begin
      err_queue[write_pointer] <= pass_err | beat_err;
    end
  end

  assign done_err = err_queue[read_pointer];

  // Saturation flag for each pass, from the requantizers' third stage,
  // whose rows the delay line marks one cycle before write_valid. The flag
  // of a pass is queued on its last row, after its drain's last beat has
  // moved the write pointer on.
  assign sat_valid = valid_delay[DELAY-2];
  assign sat_last = last_delay[DELAY-2];
  assign sat_pass = pass_sat | (|row_sat);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_sat <= 1'b0;
    end else if (sat_valid) begin
      pass_sat <= ~sat_last & sat_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (sat_valid & sat_last) begin
      sat_queue[write_pointer - 2'd1] <= sat_pass;
    end
  end

  assign done_sat = sat_queue[read_pointer];

endmodule
