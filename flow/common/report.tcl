set reports $::env(STAGE_DIR)
# Routed stages have set their own parasitics before this.
if {![info exists parasitics_set]} {
  estimate_parasitics -placement
}

# PATHS
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $reports/hold_$corner.rpt
}

# SUMMARY
set block [ord::get_db_block]
set counts {LVT 0 RVT 0 SLVT 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  foreach {suffix flavour} {_SL SLVT _L LVT _R RVT} {
    if {[string match *$suffix [$master getName]]} {
      dict incr counts $flavour
      break
    }
  }
}
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

set handle [open $reports/summary.txt w]
foreach corner {slow fast} {
  puts $handle [format "%-28s %8.1f ps" "setup worst slack $corner" [sta::worst_slack -max -corner $corner]]
  puts $handle [format "%-28s %8.1f ps" "setup total slack $corner" [sta::total_negative_slack -max -corner $corner]]
  puts $handle [format "%-28s %8.1f ps" "hold worst slack $corner" [sta::worst_slack -min -corner $corner]]
}
puts $handle [format "%-28s %8d" "cells (no taps)" $cells]
dict for {flavour count} $counts {
  puts $handle [format "%-28s %8d %6.1f %%" "cells $flavour" $count [expr {100.0 * $count / $cells}]]
}
puts $handle [format "%-28s %8.1f um2" "cell area (taps, no fill)" $cell_area]
puts $handle [format "%-28s %8.1f um2" "core area" $core_area]
puts $handle [format "%-28s %8.1f %%" "utilisation" [expr {100.0 * $cell_area / $core_area}]]
close $handle
puts [exec cat $reports/summary.txt]
