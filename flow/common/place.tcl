source flow/common/open.tcl
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast one in one
# session with both loaded.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/place.odb
source flow/common/report.tcl
