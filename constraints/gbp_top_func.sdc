# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST
# Functional operation holds both test pins low: the reset synchronisers are
# in use and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# FACTOR AND BELIEF STREAMS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set stream_inputs [get_ports {fac_valid fac_data[*] bel_ready}]
set stream_outputs [get_ports {fac_ready bel_valid bel_data[*] bel_last}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# REGISTER PORT
set register [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# REGISTER PORT CROSSINGS
# Each crossing is bounded to one core period of data path and has no hold
# check. The request and the acknowledge enter two-flop synchronisers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins {u_reg_port.u_request_sync.stage[0]*/D}]
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins {u_reg_port.u_request_sync.stage[0]*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_reg_port.u_ack_sync.stage[0]*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_reg_port.u_ack_sync.stage[0]*/D}]

# The request fields are loaded in the register clock domain at the first edge
# that sees reg_req and held until the next request, and the core reads them
# only once the request synchroniser has passed the request on.
set request_fields [get_cells {access_write* access_address* access_data*}]
set_max_delay 1000 -ignore_clock_latency -from $request_fields -to [get_clocks clk_core]
set_false_path -hold -from $request_fields -to [get_clocks clk_core]

# Read data is held in the core domain, and reg_rdata loads it only once the
# acknowledge synchroniser has passed the acknowledge on.
set read_hold [get_cells {u_reg_port.read_hold*}]
set_max_delay 1000 -ignore_clock_latency -from $read_hold -to [get_clocks clk_reg]
set_false_path -hold -from $read_hold -to [get_clocks clk_reg]

# RESETS
# Both reset pins are asynchronous. Each enters a three-flop synchroniser in
# its own clock domain, and rst_reg_n a second one in clk_core. The input
# delays of 0 only anchor the paths, whose bound is the maximum delay.
set resets [get_ports {rst_core_n rst_reg_n}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN
# Scan ports are timed in shift mode. Here scan_en leaves the scan inputs
# unused, and the scan outputs carry nothing that is sampled, so their
# delays only anchor them, from the registers' mean arrival like every
# other port. Counted from the clock's source instead, the flow, which
# times the scan inputs with scan_en free, added hold buffers for the whole
# tree's insertion delay (about 390 ps) on each link into a tile's chain.
# Each chain holds the flops of one clock, and the stitch gives the
# register clock's flops the last of the top's chains, scan_in[23] to
# scan_out[23]; that chain's ports are anchored on clk_reg. Timed from
# clk_core, scan_in[23] was a crossing into reg_ack's scan input over one
# core period (-165.8 ps at SS in run 016).
set register_chain_input [get_ports {scan_in[23]}]
set register_chain_output [get_ports {scan_out[23]}]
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
set_input_delay {*}$core -max 100 $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs
set_output_delay {*}$core 0 $core_chain_outputs
set_input_delay {*}$register -max 100 $register_chain_input
set_input_delay {*}$register -min 0 $register_chain_input
set_output_delay {*}$register 0 $register_chain_output
set_false_path -to [get_ports {scan_out[*]}]

# With scan_en low no scan flop samples its scan input, so the paths from
# the scan inputs get no setup check here. Shift mode times them, and the
# hold check stays. In flat timing of run 023, scan_in[38] read -98.8 ps
# at SS into u_tile0, whose timing view checks its scan inputs at an
# ideal input edge.
set_false_path -setup -from [get_ports {scan_in[*]}]
