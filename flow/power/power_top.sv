// Tile activity dump
`timescale 1ns/1ps

module sme_power_top;

  sme_engine_tb bench();

  // Dump the tile's nets and the ports of its cells, two levels down from
  // the tile, so that every cell pin has its own trace.
  string vcd_path;
  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd_path)) begin
      $fatal(1, "power: no +power_vcd=FILE");
    end
    $dumpfile(vcd_path);
    $dumpvars(2, sme_power_top.bench.dut.u_tile_r0_c0);
  end

endmodule
