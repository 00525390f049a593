// Engine harness shared by the RTL simulations in this folder
//
// Included inside a testbench module after `import sme_pkg::*;` and after the
// module has declared `localparam string SIM`, the prefix of every line that
// it prints. It declares the engine's ports and the engine, runs clk at 1 ns
// and pclk at 10 ns (offset by 0.3 ns so that no edges meet), and gives the
// register map, an error counter and the APB accesses.

  // Printed errors stop here, the count goes on
  localparam int SHOWN_ERRORS = 20;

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
  logic [TILES*TILE_WGT_BITS-1:0] wgt_data;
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

  int errors = 0;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  // Count an error and print the first ones
  function automatic void error(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("%s: %0.1f ns: %s", SIM, $realtime, message);
    end
  endfunction

  // Both resets low, every input known and idle, scan off
  task automatic drive_reset_inputs();
    rst_n = 1'b0;
    presetn = 1'b0;
    win_valid = 1'b0;
    win_data = '0;
    res_ready = 1'b1;
    wgt_valid = '0;
    wgt_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // APB transfer from the next pclk edge. A transfer that never completes
  // ends the run as a failure.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] value, output logic slave_error);
    int waits;
    apb_edge();
    apb_setup(write, address, data);
    apb_access(value, slave_error, waits);
    if (waits > APB_WAIT_LIMIT) begin
      $display("%s: APB access to %h never completed", SIM, address);
      $display("%s: FAIL", SIM);
      $finish(1);
    end
    apb_release();
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    logic slave_error;
    apb_transfer(1'b1, address, data, value, slave_error);
    if (slave_error !== 1'b0) begin
      error($sformatf("write of %h to %h ended with pslverr %b", data, address, slave_error));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    logic slave_error;
    apb_transfer(1'b0, address, 32'h0, value, slave_error);
    if (value !== expected || slave_error !== 1'b0) begin
      error($sformatf("register %h reads %h with pslverr %b, expected %h", address, value, slave_error,
                      expected));
    end
  endtask
