source flow/common/open.tcl
source $::env(PDN_SCRIPT)

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(STAGE_DIR)/pdn.odb
