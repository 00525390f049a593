// APB register map and driver

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_PASS_LEN = 12'h004;
  localparam logic [11:0] REG_RQ_SCALE = 12'h008;
  localparam logic [11:0] REG_RQ_SHIFT = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_PASS_COUNT = 12'h014;

  // Wait states after which an access counts as hung
  localparam int APB_WAIT_LIMIT = 100;

  // Step to 1 ns after the next pclk edge, where the driver changes the pins
  task automatic apb_edge();
    @(posedge pclk);
    #1.0;
  endtask

  // Drive the setup phase
  task automatic apb_setup(bit write, logic [11:0] address, logic [31:0] data);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
  endtask

  // Drive the access phase and take the response once pready is high. The
  // task returns at the edge that completes the transfer, or with waits over
  // APB_WAIT_LIMIT when pready never rises, and the caller then ends the run.
  task automatic apb_access(output logic [31:0] value, output logic slave_error, output int waits);
    apb_edge();
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      apb_edge();
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        return;
      end
    end
    value = prdata;
    slave_error = pslverr;
    @(posedge pclk);
  endtask

  // End the transfer after the response edge
  task automatic apb_release();
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask
