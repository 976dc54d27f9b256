# CLOCK
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST
# Scan shift is off in functional operation, where the top holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The timing views are written without the driving cell, which
# write_timing_model would otherwise count into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORTS
# Every port is registered in the tile, and its far end is a feeder flop of
# the top on the same balanced clock. Of the 970 ps left after uncertainty,
# the top keeps 600 ps for the feeder's clock-to-output, the channel wire
# and its repeaters (inputs), or the wire, result merge and feeder setup
# (outputs). The tile keeps 370 ps for the port buffer, the wire to or from
# its port flop and that flop's setup or clock-to-output. Minimum delays are
# 0, so the tile holds its own ports without credit from the top's wires.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
