# CLOCKS
# The tester drives both clocks in phase at 100 MHz while shifting.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST
# Shift mode: the reset synchronisers are bypassed and every scan flop takes
# its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have one view for every corner, so their own delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# DRIVERS AND LOADS
# The timing views are written without the driving cell, which
# write_timing_model would otherwise count into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# SCAN PORTS
# Chains of both domains are timed against clk_core, which runs in phase
# with clk_reg here.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# They keep their functional budgets, against the shift clocks.
set stream_inputs [get_ports {fac_valid fac_data[*] bel_ready}]
set stream_outputs [get_ports {fac_ready bel_valid bel_data[*] bel_last}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

set register [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RESETS
# The pins stay asynchronous: the tester holds them inactive while shifting,
# and through the bypass they reach the clock gates' enables. The input
# delays of 0 only anchor the paths, whose bound is the maximum delay.
set resets [get_ports {rst_core_n rst_reg_n}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 5000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
