source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)

# GLOBAL ROUTE
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# The clock balance and the stage's reports follow in a session of their
# own (flow/top/balance.tcl).
write_db $::env(STAGE_DIR)/route.odb
