# The checks judge the sign-off constraints as written, without the flow's own.
set ::env(FLOW_SDC) ""
source flow/common/open.tcl
set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
# open.tcl has already stopped on a name that matches nothing. Every
# endpoint must have a check, every register a clock and every port a delay.
if {![check_setup -verbose]} {
  puts "check: the constraints leave paths untimed"
  incr failures
}

# MACROS
# A macro is fixed inside the core, on the manufacturing grid, in an
# orientation that keeps its pins on their tracks, and overlaps no other.
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "check: macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "check: macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "check: macro $name is turned to [$inst getOrient]"
    incr failures
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$first getId] < [$second getId] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check: macros [$first getName] and [$second getName] overlap"
      incr failures
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and
# each supply net is one connected grid.
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "check: [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}
# Before legalisation cells sit off the rails, so only the grid is checked.
set scope [expr {$::env(CHECK_LEGAL) ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$scope} message]} {
    puts "check: $message"
    incr failures
  }
}

if {$failures} {
  error "check: $failures failures in [file tail $::env(STAGE_INPUT)]"
}
puts "check: constraints, macros and supplies are clean"
