source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)

# ROUTING RESOURCES
# Part of each layer is held back for the detailed router's pin access and
# vias, most of it on the crowded lower layers.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion -verbose
set parasitics_set 1
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt

# ANTENNAS
# The kit's technology file states no antenna rules, so there is nothing to
# repair here, and the route stage only checks.

check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $::env(STAGE_DIR)/grt.odb
source flow/common/report.tcl
