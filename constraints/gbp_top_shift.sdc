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
# Each chain holds the flops of one clock, and each chain's ports are
# timed against the mean arrival of its own clock, which runs in phase
# with the other here. The stitch gives the register clock's flops the
# last of the top's chains, scan_in[23] to scan_out[23]. Timed against
# clk_core's later mean, scan_out[23] missed hold by 171.5 ps at SS
# (run 016).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set register [at_mean_arrival clk_reg]
set core_chain_inputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne {scan_in[23]}} {
    lappend core_chain_inputs $port
  }
}
set core_chain_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne {scan_out[23]}} {
    lappend core_chain_outputs $port
  }
}
set_input_delay {*}$core -max 2500 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core -max 2500 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$register -max 2500 [get_ports {scan_in[23]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register -max 2500 [get_ports {scan_out[23]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[23]}]

# FUNCTIONAL PORTS
# They keep their functional budgets, against the shift clocks.
set stream_inputs [get_ports {fac_valid fac_data[*] bel_ready}]
set stream_outputs [get_ports {fac_ready bel_valid bel_data[*] bel_last}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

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

# REGISTER PORT CROSSINGS
# The crossings between the clocks keep their functional hold exceptions:
# in shift mode every scan flop takes its scan input, so these data paths
# are never captured, and the two clocks' trees are balanced apart. Their
# setup stays timed at the shift period. Without these, hold from the
# request register into the request synchroniser read -520 ps at SS in the
# first sign-off run of the routed top.

# The request enters its two-flop synchroniser in clk_core.
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins {u_reg_port.u_request_sync.stage[0]*/D}]

# The acknowledge enters its two-flop synchroniser in clk_reg.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_reg_port.u_ack_sync.stage[0]*/D}]

# The request fields, held in clk_reg, reach the core's registers and the
# register port's core-clock gate. The exception ends there, since the
# register clock's chain leaves by scan_out[23], which is timed against
# clk_core and is sampled while shifting.
set request_fields [get_cells {access_write* access_address* access_data*}]
set_false_path -hold -from $request_fields -to [all_registers -clock clk_core]
# The same fields also enable the register port's core-clock gate.
set_false_path -hold -from $request_fields -to [get_pins {u_reg_port.u_hold_gate.u_icg/ENA}]

# Read data, held in clk_core, is loaded into reg_rdata in clk_reg.
set read_hold [get_cells {u_reg_port.read_hold*}]
set_false_path -hold -from $read_hold -to [get_clocks clk_reg]
