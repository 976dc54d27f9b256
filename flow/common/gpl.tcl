source flow/common/open.tcl

# GLOBAL PLACEMENT
# Timing-driven placement keeps the buffers and sizes of its last virtual
# repair, and the new buffers need their supplies. Routability-driven
# placement spreads wire-heavy regions, such as the tile's schedule words,
# and judges congestion with the global router's own layer adjustments.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
global_connect

write_db $::env(STAGE_DIR)/global.odb
