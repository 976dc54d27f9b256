source flow/common/open.tcl

# GLOBAL PLACEMENT
# Timing-driven placement keeps the buffers and sizes of its last virtual
# repair, and the new buffers need their supplies.
global_placement -density $::env(PLACE_DENSITY) -timing_driven
global_connect

write_db $::env(STAGE_DIR)/global.odb
