source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# LAST REPAIR ON THE ROUTED DATABASE
# After the threshold swaps a few endpoints still fail (run 022's top: 8
# for setup, 36 for hold on the flow's extraction). This stage repairs them
# by sizing and buffering on the extracted wires, and only the nets that
# the repair touched lose their wires and are routed again. The eco stage
# instead routes the whole design again, which moved untouched paths by up
# to 132 ps on the tile (run 013).

proc fix_summary {tag} {
  set handle [open $::env(STAGE_DIR)/summary.txt a]
  foreach corner {slow fast} {
    puts $handle [format "%-8s %-5s setup worst %8.1f ps  total %10.1f ps  hold worst %8.1f ps" $tag $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -violators > $::env(STAGE_DIR)/electrical_$tag.rpt
  set count 0
  foreach line [split [exec cat $::env(STAGE_DIR)/electrical_$tag.rpt] "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  puts $handle [format "%-8s electrical violations %d (slew and capacitance, both corners)" $tag $count]
  close $handle
}

# PARASITICS
# The extraction comes from flow/common/extract.tcl in a session of its
# own, as for the swap stage. The placement estimate is set first so that
# the nets that the repair creates or changes have parasitics at all
# (EST-0027 otherwise); the extraction then replaces it on every other net.
estimate_parasitics -placement
read_parasitics $::env(STAGE_DIR)/routed.spef
file delete $::env(STAGE_DIR)/summary.txt
fix_summary routed

# The threshold swap's cells stay allowed (the top's SLVT).
if {$::env(SWAP_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(SWAP_CELLS)]
}

# STATE BEFORE THE REPAIR
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# Setup first, then hold, which keeps the setup slack that it finds.
foreach {layer adjustment} $::env(INCREMENTAL_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design -slew_margin $::env(FIX_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN)
fix_summary repaired

# LEGALISATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# CHANGED NETS
# A net has changed when its pins changed, or when one of its cells is
# new, resized or moved.
set changed_cells 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set handle [open $::env(STAGE_DIR)/summary.txt a]
puts $handle [format "cells new, resized or moved %d; nets changed %d" $changed_cells [dict size $dirty]]
close $handle

# ROUTE
# The changed nets get new guides and lose their wires; every other net
# keeps its wires. The top's global route overflows (578 edges in run
# 022's eco stage), so the incremental route ends with congestion too and
# leaves it to the detailed router, as the global-route stage does. On
# DRT-1231 the named pins' nets lose their wires too and the route starts
# again, at most three times, as in the slew stage.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route [list detailed_route \
  -output_drc $::env(STAGE_DIR)/drc.rpt \
  -output_maze $::env(STAGE_DIR)/maze.log \
  -drc_report_iter_step 10 \
  -save_guide_updates \
  -verbose 1]
set retries 0
while {[catch {tee -variable route_log $route} message]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {![string match *DRT-1231* $message] || ![llength $pins] || [incr retries] > 3} {
    error $message
  }
  foreach {- pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "fix: no instance for pin $pin named by DRT-1231"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "fix: DRT-1231 on $pin, net [$net getName] routed again (retry $retries)"
  }
}
check_antennas -report_file $::env(STAGE_DIR)/antennas.rpt
write_db $::env(STAGE_DIR)/fix.odb

# RESULT
# For the summary only; the final stage extracts the written database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/rerouted.spef
read_parasitics $::env(STAGE_DIR)/rerouted.spef
fix_summary rerouted
puts [exec cat $::env(STAGE_DIR)/summary.txt]
