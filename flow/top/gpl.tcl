source flow/common/open.tcl

# GLOBAL PLACEMENT
# Timing-driven only. With the feeder registers fixed in the channels,
# routability-driven placement reverted to its snapshot 18 times at a
# weighted congestion of 1.31 and then diverged (overflow 0.6 after 4,000
# iterations); timing-driven alone converged in 390. The channels' routing
# is set by the fixed registers instead.
global_placement -density $::env(PLACE_DENSITY) -timing_driven
global_connect

write_db $::env(STAGE_DIR)/global.odb
