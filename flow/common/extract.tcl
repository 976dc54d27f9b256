source flow/common/open.tcl

# EXTRACTION
# The routed database's parasitics, in a session of their own: extraction
# drops the detailed router's patches from the database in memory (81,361
# patches of the tile's eco stage became 844), so a stage that writes the
# database reads them from this file instead. The kit's one set of rules
# serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/routed.spef
