# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST
# The mode is scan shift, so scan_en is high throughout.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# The timing views are written without the driving cell, which
# write_timing_model would otherwise count into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORTS
# The top's scan ports have 2.5 ns each way in shift, and every tile port
# gets the same, since the chains pass from tile to tile through the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
