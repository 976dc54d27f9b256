# One corner is loaded, with the constraints' driving cells left out.
source flow/common/open.tcl
read_spef $::env(STAGE_DIR)/../final/final.spef

# The view holds the tree's insertion delay and no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) -library_name $::env(LEVEL)_$::env(CORNERS) $::env(STAGE_DIR)/$::env(LEVEL)_$::env(CORNERS).lib

if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(LEVEL).lef
}
