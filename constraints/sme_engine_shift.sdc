# sme_engine scan shift mode

source /opt/signoff/sdc.tcl

# Core and APB clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en high because this mode times only the shift paths through the chains.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# Drive the clock pins only in layout runs, because write_timing_model counts this driver into every arc of the engine views.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_load 10 [all_outputs]

# Core domain ports, scan chains 0 to 9 included
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {win_valid win_data[*] res_ready wgt_valid[*] wgt_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {win_ready win_issue res_valid res_data[*] res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB domain ports, scan chain 10 included
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[10]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[10]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Asynchronous resets
# Give each reset a zero delay on its own clock only so that its paths start, then bound them below.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Bound rst_n to one core clock period and leave out hold, because it is an asynchronous pin that only the two-flop sme_reset_sync samples.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Bound presetn to one core clock period and leave out hold, because it is an asynchronous pin that only the two-flop sme_reset_sync in the pclk domain samples.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Clock domain crossings
# Bound every pclk to clk path to one core clock period and leave out hold, because each one ends at a sme_sync2 first stage or at a core register that loads only after a synchronized request, so only its settling time matters.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Bound every clk to pclk path to one core clock period and leave out hold, because each one ends at a sme_sync2 first stage or at an APB register that loads only after a synchronized request, so only its settling time matters.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
