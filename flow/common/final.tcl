source flow/common/open.tcl

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# HAND-OFF FILES
# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
# The netlist leaves out cells without signal pins (taps, fill and decaps).
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_DIR)/final.v

# EXTRACTION
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_parasitics $::env(STAGE_DIR)/final.spef
set parasitics_set 1

# REPORTS
report_clock_skew -digits 1 > $::env(STAGE_DIR)/skew.rpt
source flow/common/report.tcl
