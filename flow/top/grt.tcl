source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)

# GLOBAL ROUTE
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
set parasitics_set 1
estimate_parasitics -global_routing

# NO REPAIR
# The top is not repaired on its global routes. Each buffer that repair adds
# reroutes its nets incrementally, and on the top the first pass of
# repair_design had not finished after 90 minutes (run 009) nor after 20
# (run 010). The stage reports the routed estimate, and the detailed-route
# stage routes the placement of the clock tree stage afresh.

write_db $::env(STAGE_DIR)/grt.odb
source flow/common/report.tcl
