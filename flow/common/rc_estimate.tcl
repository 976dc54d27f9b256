# Extracts a routed database, and writes the placement estimate of its
# parasitics with the platform's own wire values, for
# flow/common/rc_correlate.py to set one against the other. The level's
# calibrated values, which open.tcl reads, are replaced by the platform's.
source flow/common/open.tcl

# EXTRACTION, with the kit's one set of rules, as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/extracted.spef

# ESTIMATE
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement -spef_file $::env(STAGE_DIR)/placement.spef
