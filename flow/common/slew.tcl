source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SLEW REPAIR ON THE ROUTED WIRES
# The resizer judges a net's slew at its driver. On a long routed net the
# wire's own resistance slows the edge on its way, so the far loads of a
# net whose driver is fast enough still break the limit: in run 017's
# sign-off extraction of the tile, place6689 (BUFx5) had 104.9 ps at its
# output and 384.7 ps at _34050_/A2, and all eleven nets over the limit
# were of that kind (driver slew 20 to 237 ps). Their routes were two to
# three times their pins' half perimeter (net6689: 298 um of wire, 97 um
# of half perimeter), detours of a global route that overflowed.
# This stage splits each such net: a buffer goes half way from the driver
# towards the loads over SLEW_TARGET, and takes every load beyond that
# point, so that each half carries about half the wire. Only the split
# nets are routed again; every other wire stays as the detailed router
# left it. A split net can detour again in the crowded rows, so a level
# may run the stage more than once (SLEW_ROUNDS).

source flow/common/route_changed.tcl
file delete $::env(STAGE_DIR)/reroute_pins.txt $::env(STAGE_DIR)/reroute.odb

# PARASITICS
# The extraction of the input database, made by flow/common/extract.tcl in
# a session of its own, as for the swap stage.
read_parasitics $::env(STAGE_DIR)/routed.spef
file delete $::env(STAGE_DIR)/summary.txt
route_summary routed

# PINS OVER THE TARGET
# The target lies below the Liberty limit (320 ps), since the new route
# differs from the old and the sign-off extraction from the flow's.
set_max_transition $::env(SLEW_TARGET) [current_design]
report_check_types -max_slew -violators > $::env(STAGE_DIR)/targets.rpt
set far [dict create]
set far_net [dict create]
foreach line [split [exec cat $::env(STAGE_DIR)/targets.rpt] "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "slew: no pin $name in the design"
  }
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  if {[$net getSigType] eq "CLOCK"} {
    puts "slew: $name is on clock net [$net getName], left to the clock tree"
    continue
  }
  if {![$term isInputSignal]} {
    # Its loads are over the target too and split the net.
    puts "slew: $name is a driver over the target"
    continue
  }
  dict lappend far [$net getName] $term
  dict set far_net [$net getName] $net
}
# A design limit above the Liberty's leaves the Liberty's in force again.
set_max_transition 1e6 [current_design]

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The spread of the loads about the driver along one axis (0 for x, 1 for
# y).
proc axis_spread {terms origin axis} {
  set low 0
  set high 0
  foreach term $terms {
    set d [expr {[lindex [term_xy $term] $axis] - $origin}]
    set low [expr {min($low, $d)}]
    set high [expr {max($high, $d)}]
  }
  return [expr {$high - $low}]
}

# Far loads on both sides of the driver make two groups, each with a
# buffer of its own: one buffer between them would still drive the wire
# to both (run 019's slew_net_56: far loads about 27 um west and 18 um
# east of its buffer, up to 396.3 ps at sign-off). The sides are taken along the axis on
# which the far loads spread most about the driver.
proc side_groups {terms dx dy} {
  set axis [expr {[axis_spread $terms $dx 0] >= [axis_spread $terms $dy 1] ? 0 : 1}]
  set origin [expr {$axis ? $dy : $dx}]
  set ahead {}
  set behind {}
  foreach term $terms {
    if {[lindex [term_xy $term] $axis] >= $origin} {
      lappend ahead $term
    } else {
      lappend behind $term
    }
  }
  set groups {}
  foreach group [list $ahead $behind] {
    if {[llength $group]} {
      lappend groups $group
    }
  }
  return $groups
}

# ROUTE TRACKING
# The global router follows the edits, so that the split nets get new
# guides and every other net keeps its own.
foreach {layer adjustment} $::env(INCREMENTAL_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# SPLITS
set master [[ord::get_db] findMaster $::env(SLEW_BUFFER)]
if {$master eq "NULL"} {
  error "slew: no cell $::env(SLEW_BUFFER)"
}
set dirty [dict create]
set split [dict create]
set added {}
set index 0
set handle [open $::env(STAGE_DIR)/splits.txt w]
dict for {name far_terms} $far {
  set net [dict get $far_net $name]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq ""} {
    puts "slew: net $name has no driving cell, left as it is"
    continue
  }
  lassign [term_xy $driver] dx dy
  set loads [expr {[llength [$net getITerms]] - 1}]
  foreach terms [side_groups $far_terms $dx $dy] {
    set cx 0.0
    set cy 0.0
    foreach term $terms {
      lassign [term_xy $term] x y
      set cx [expr {$cx + $x / double([llength $terms])}]
      set cy [expr {$cy + $y / double([llength $terms])}]
    }
    set vx [expr {$cx - $dx}]
    set vy [expr {$cy - $dy}]
    set span [expr {$vx * $vx + $vy * $vy}]
    # The loads that lie beyond the half-way point along the driver's
    # line to the group's centre move to the buffer, the group's loads
    # always; a far load of the other group stays for its own buffer.
    set moved $terms
    foreach term [$net getITerms] {
      if {$term eq $driver || $term in $far_terms || ![$term isInputSignal]} {
        continue
      }
      lassign [term_xy $term] x y
      if {$span > 0 && (($x - $dx) * $vx + ($y - $dy) * $vy) / $span >= 0.5} {
        lappend moved $term
      }
    }
    set bx [expr {round($dx + 0.5 * $vx)}]
    set by [expr {round($dy + 0.5 * $vy)}]
    # Names go on from those of an earlier round.
    incr index
    while {[$block findInst slew_buffer_$index] ne "NULL" || [$block findNet slew_net_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master slew_buffer_$index]
    $inst setLocation $bx $by
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block slew_net_$index]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $output
      }
    }
    foreach term $moved {
      $term disconnect
      $term connect $output
    }
    lappend added $inst
    dict set split $name 1
    dict set dirty $name $net
    dict set dirty [$output getName] $output
    puts $handle [format "%s driver %s span %.1f um, %d of %d loads to slew_buffer_%d at (%.2f, %.2f)" \
      $name [[$driver getInst] getName] [expr {sqrt($span) / $micron}] [llength $moved] \
      $loads $index [expr {$bx / double($micron)}] [expr {$by / double($micron)}]]
  }
}
close $handle
global_connect

# LEGALISATION
# Every other cell is locked, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set handle [open $::env(STAGE_DIR)/summary.txt a]
puts $handle [format "buffers added %d (%s); nets split %d" [llength $added] $::env(SLEW_BUFFER) [dict size $split]]
close $handle

# A round with nothing to split writes its input again, unrouted anew.
if {![llength $added]} {
  global_route -end_incremental
  write_db $::env(STAGE_DIR)/slew.odb
  exit
}

# ROUTE
# The split nets lose their wires and are routed again from their new
# guides; every other net keeps its wires.
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The state before the route is kept for a further try in a session of
# its own (flow/common/route_changed.tcl).
write_db $::env(STAGE_DIR)/reroute.odb
if {[route_changed slew.odb]} {
  route_result
}
