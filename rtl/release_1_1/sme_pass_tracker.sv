// Result beat and error tracker

module sme_pass_tracker
  import sme_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            drain_valid,
  input  logic [ROWS-1:0] drain_err,
  input  logic            pass_done,
  output logic            write_valid,
  output logic            write_last,
  output logic            done_err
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

endmodule
