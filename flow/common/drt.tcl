source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)

# GLOBAL ROUTE
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(STAGE_DIR)/drc.rpt \
  -output_maze $::env(STAGE_DIR)/maze.log \
  -drc_report_iter_step 10 \
  -save_guide_updates \
  -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antennas.rpt

write_db $::env(STAGE_DIR)/drt.odb
