source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# ECO ON THE ROUTED DATABASE
# The routed database is extracted and repaired on the extracted wires.
# The changed nets get new global routes, every other net keeps its own,
# and the detailed router routes the whole from those guides. Global-route
# estimates had missed setup by 60 ps and hold by 40 ps on the tile's
# extracted wires (runs 004 and 006).

proc eco_summary {tag} {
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

# EXTRACTION
# The kit's one set of rules serves every corner, as in the final stage.
# The placement estimate comes first only to give the resizer a source of
# parasitics for the nets that it changes; the extraction then replaces it
# on every net. Without it the resizer timed its new and changed nets with
# no wire at all (EST-0027, 'using wire load models', which the kit does
# not have): on run 015's tile the repair read +10.5 ps of setup and left
# no slew violation in its own view, and the new route read -82.8 ps and
# 96 violations.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/routed.spef
estimate_parasitics -placement
read_parasitics $::env(STAGE_DIR)/routed.spef
file delete $::env(STAGE_DIR)/summary.txt
eco_summary routed

# HOLD CELLS
# The delay cells give a hold repair about half as many cells as plain
# buffers, and so fewer nets to route again.
if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
}

# STATE BEFORE THE REPAIR
# Each cell's master and place, and each net's pins, so that the changes
# can be counted.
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
# The global router's incremental mode follows the changes, so that the
# changed nets get new guides. With ECO_GUIDES = fresh (below) there is no
# incremental mode. In either, the resizer estimates the nets that it
# changes from their placement, and every other net keeps its extraction.
set fresh_guides [expr {[info exists ::env(ECO_GUIDES)] && $::env(ECO_GUIDES) eq "fresh"}]
set adjustments [expr {$fresh_guides ? $::env(LAYER_ADJUSTMENTS) : $::env(INCREMENTAL_ADJUSTMENTS)}]
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {!$fresh_guides} {
  global_route -start_incremental
}
# The resizer judges a net's slew at its driver, not at its far loads, so
# a long net whose driver is fast enough still breaks the limit at its
# ends: on run 015's tile, place6689 (BUFx5) drove 7 loads over 52.8 fF of
# wire with 135 ps at its output and 409 ps at _34050_/A2. A longest wire
# (ECO_MAX_WIRE_LENGTH, um) makes it buffer such nets too.
set wire_length [expr {[info exists ::env(ECO_MAX_WIRE_LENGTH)] && $::env(ECO_MAX_WIRE_LENGTH) ne ""
  ? [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)] : {}}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) {*}$wire_length
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
# A first hold repair with the delay cells left 6.5 ps at FF on the tile
# (RSZ-0064); a second with plain buffers takes the rest.
if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
  set_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
eco_summary repaired

# LEGALISATION
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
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
# A net has changed when its pins changed, or when one of its cells is new,
# resized or moved.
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
      dict set dirty [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name 1
  }
}
set handle [open $::env(STAGE_DIR)/summary.txt a]
puts $handle [format "cells new, resized or moved %d; nets changed %d" $changed_cells [dict size $dirty]]
close $handle

# GUIDES
# The incremental global route gives the changed nets new guides and keeps
# every other net's. A level whose global route overflows sets
# ECO_GUIDES = fresh: there the incremental route's maze passes had not
# ended after 25 minutes (run 011's repaired top, in a scratch session), so
# the whole design is routed globally again, as in the global-route stage.
if {$fresh_guides} {
  global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
}

# DETAILED ROUTE
# Every signal wire is routed again from its guide. With the old wires kept,
# the router's first pass over the tile met over a million violations
# (against 22,000 in the first pass of a route from scratch).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route \
  -output_drc $::env(STAGE_DIR)/drc.rpt \
  -output_maze $::env(STAGE_DIR)/maze.log \
  -drc_report_iter_step 10 \
  -save_guide_updates \
  -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antennas.rpt

write_db $::env(STAGE_DIR)/eco.odb
puts [exec cat $::env(STAGE_DIR)/summary.txt]
