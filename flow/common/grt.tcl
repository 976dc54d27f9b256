source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)

# ROUTING RESOURCES
# Part of each layer is held back for the detailed router's pin access and
# vias.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The overflow iterations are capped, since a few overflowing edges are
# left to the detailed router.
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
set parasitics_set 1
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
# The repaired placement is routed afresh in the next stage. An incremental
# route of the nets that legalisation moved ran for over half an hour on
# the tile.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# ANTENNAS
# The kit's technology file states no antenna rules, so there is nothing to
# repair here, and the route stage only checks.

write_db $::env(STAGE_DIR)/grt.odb
source flow/common/report.tcl
