source flow/common/open.tcl
estimate_parasitics -placement

# FEEDER AND MOUTH REGISTERS
# The floorplan fixed them for global placement, the feeder registers at
# their tile pins and the mouth registers at their channel mouths. Repair
# may resize them and legalisation move them.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# PORT BUFFERS
# buffer_ports leaves out inputs held by case analysis, here scan_mode,
# whose pin then drives its whole net across the die: in run 016 it
# reached _51598_/B with 2.124 ns of slew at SS. Each input (clocks aside)
# whose net still has other loads than one buffer gets a buffer of its own
# at its pin.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$term getFirstPinLocation] found x y
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name input_held_[$term getName]
  puts "place: input [$term getName] buffered at its pin ([llength $loads] loads)"
}

# ELECTRICAL REPAIR
# The resizer repairs no net that case analysis holds: with its buffer
# alone, scan_mode's net still carried 115 fF across the die and 3.06 ns
# of slew at _51598_/B (a scratch run on run 012's global placement). The
# functional constraints' hold on it is lifted for this repair only; the
# test pin is static, and no timing repair runs without it.
unset_case_analysis [get_ports scan_mode]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports scan_mode]

# TIMING REPAIR
# Hold waits for the clock tree. With ideal clocks a tile's outputs arrive
# without the tile's own insertion delay, and in run 027 placement put
# hold buffers on the tiles' results into the feeders that the tree's
# propagated clocks did not need (u_tile3/res_data[172] into feeder 1
# kept +54.1 ps of hold at FF after the tree without one).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# LEGALISATION
# Global placement leaves some buffers of long nets over the tiles, up to
# half a tile's height from the nearest row.
detailed_placement -max_displacement {80 40}

# SECOND REPAIR
# Legalisation in the crowded band undid part of the setup repair (+20 ps
# before it, -54.4 ps after it, in the collector's adders), so setup is
# repaired again on the legal placement and the few changed cells placed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# FEEDER GROUPS
# Each feeder group should sit in the channel between its two tiles, which
# face each other there. Its share of cells inside that channel is reported.
set block [ord::get_db_block]
foreach number {0 1 2 3} {
  set first [expr {$number / 2 * 4 + $number % 2}]
  set south [[$block findInst u_tile$first] getBBox]
  set north [[$block findInst u_tile[expr {$first + 2}]] getBBox]
  set cells 0
  set inside 0
  foreach inst [$block getInsts] {
    if {![string match "u_feeder$number.*" [$inst getName]]} {
      continue
    }
    incr cells
    lassign [$inst getLocation] x y
    if {$x >= [$south xMin] && $x < [$south xMax] && $y >= [$south yMax] && $y < [$north yMin]} {
      incr inside
    }
  }
  puts [format "place: u_feeder%d has %d of %d cells in the channel between u_tile%d and u_tile%d" \
    $number $inside $cells $first [expr {$first + 2}]]
}

# MOUTH REGISTERS
# Each mouth's registers should stay in the band's edge strip at the end
# of its channel. Those that legalisation left within 20 um of the mouth
# are counted.
foreach number {0 1 2 3} {
  set first [expr {$number / 2 * 4 + $number % 2}]
  set south [[$block findInst u_tile$first] getBBox]
  set north [[$block findInst u_tile[expr {$first + 2}]] getBBox]
  set mouth_x [expr {$number % 2 ? [$south xMin] : [$south xMax]}]
  set mouth_y [expr {([$south yMax] + [$north yMin]) / 2}]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set registers 0
  set near 0
  foreach inst [$block getInsts] {
    if {![string match "u_mouth$number.*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr registers
    lassign [$inst getLocation] x y
    if {abs($x - $mouth_x) <= $reach && abs($y - $mouth_y) <= $reach} {
      incr near
    }
  }
  puts [format "place: u_mouth%d has %d of %d registers within 20 um of its mouth" $number $near $registers]
}

write_db $::env(STAGE_DIR)/place.odb
source flow/common/report.tcl
