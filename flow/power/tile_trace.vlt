`verilator_config

// trace the first tile only
tracing_off -scope "*"
tracing_on -scope "sme_power_top.bench.dut.u_tile_r0_c0.*"
