source flow/common/open.tcl
set_routing_layers -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]

# THRESHOLD SWAP ON EXTRACTED WIRES
# The kit's LVT, RVT and SLVT cells of one name share their size, pins and
# blockages and differ only in their implant layers, so a cell can take
# another threshold without a cell moving or a wire changing. This stage
# extracts the routed database and repairs setup and slew by such swaps
# alone, and gives back hold where they took it, and the routes stay as
# the detailed router left them. Every
# repair that moves a cell or adds one (the eco stage) makes the router
# route the block again, and that new route moved paths that the repair
# had not touched by up to 132 ps on the tile (run 013).

proc swap_summary {tag} {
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
# The extraction of the input database, made by flow/common/extract.tcl in
# a session of its own so that the router's patches stay in this one.
read_parasitics $::env(STAGE_DIR)/routed.spef
file delete $::env(STAGE_DIR)/summary.txt
swap_summary routed

# CELLS
# A level may allow cells here that the rest of its flow leaves out
# (SWAP_CELLS): the top's SLVT cells.
if {$::env(SWAP_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(SWAP_CELLS)]
}

# STATE BEFORE THE SWAPS
# Each cell's master, place, orientation and size, to prove afterwards
# that no cell moved, grew or was added.
proc cell_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    lappend nets [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
    [$master getWidth] [$master getHeight] [cell_nets $inst]]
}

# GLOBAL ROUTER
# Changing a cell's master calls the global router, which must hold its
# routes for that: its incremental mode is opened here and never closed,
# since closing it routes the changed cells' nets again and takes their
# detailed wires away, and so does the resizer whenever it estimates a
# changed net (315 nets lost their wires on the tile in a first trial of
# this stage with the resizer's own threshold swap). The swaps are
# therefore made here, by odb, and timed on the extraction.
foreach {layer adjustment} $::env(INCREMENTAL_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# PATHS
# The data-path cells of the paths found, each with its output pin: a
# path's pins come from its end back to its start, and the walk stops at
# the launching flop (taken with the data path for setup, not for hold) or
# an input port, so that the clock tree is never swapped. The pins are
# read before any swap, since a swap leaves the paths found stale.
proc path_cells {ends with_launch} {
  set cells {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        break
      }
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        if {$with_launch} {
          lappend cells $inst [get_full_name $pin]
        }
        break
      }
      lappend cells $inst [get_full_name $pin]
    }
  }
  return $cells
}
proc sta_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}
# A cell that the flow leaves out (DONT_USE) is never swapped to, unless
# the pattern that leaves it out is one of SWAP_CELLS.
proc usable {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name] && $pattern ni $::env(SWAP_CELLS)} {
      return 0
    }
  }
  return 1
}
proc swap_suffix {name from to} {
  global db
  if {[string match *$from $name]} {
    set other [string range $name 0 end-[string length $from]]$to
    if {[usable $other]} {
      return [$db findMaster $other]
    }
  }
  return NULL
}
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    set master [swap_suffix $name $from $to]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}
proc fastest_master {name} {
  foreach {from} {_ASAP7_75t_R _ASAP7_75t_L} {
    set master [swap_suffix $name $from _ASAP7_75t_SL]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}
proc slower_master {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    set master [swap_suffix $name $from $to]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return NULL
}

# SETUP
# Each cell on a path under the setup margin at the slow corner, its
# launching flop included, takes the next faster threshold, RVT to LVT and
# LVT to SLVT, once a pass, until no path is under the margin or no cell on
# them can swap. A flop keeps its threshold where the swap would take hold
# from its output under the hold margin at either corner, since the hold
# pass below slows only the cells between flops: on run 016's top a
# direct scan path from a flop made SLVT here missed hold by 7.4 ps.
proc hold_through {pin_name} {
  set slack [get_property [sta_pin $pin_name] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}
set setup_swaps 0
set flops_kept [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max $::env(SWAP_SETUP_MARGIN)]
  set done [dict create]
  set swapped 0
  foreach {inst pin_name} [path_cells $ends 1] {
    if {[dict exists $done [$inst getName]]} {
      continue
    }
    dict set done [$inst getName] 1
    set master [$inst getMaster]
    set faster [faster_master [$master getName]]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    if {[$master isSequential] && [hold_through $pin_name] < $::env(SWAP_HOLD_MARGIN)} {
      $inst swapMaster $master
      dict set flops_kept [$inst getName] 1
      continue
    }
    incr swapped
  }
  incr setup_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# SLEW
# The driver of each pin over the slew limit takes its fastest threshold,
# if it is a combinational cell or a buffer off the clock tree: flops keep
# theirs, so that no hold path from them speeds up, and so do the delay
# cells of the hold repair.
set slew_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  report_check_types -max_slew -violators > $::env(STAGE_DIR)/slew_pass$pass.rpt
  set drivers [dict create]
  foreach line [split [exec cat $::env(STAGE_DIR)/slew_pass$pass.rpt] "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [lindex $line 0]]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "swap: slew report line not understood: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst ne "NULL"} {
        dict set drivers $inst 1
      }
    }
  }
  set swapped 0
  foreach inst [dict keys $drivers] {
    set master [$inst getMaster]
    if {[$master isSequential] || [string match HB* [$master getName]]} {
      continue
    }
    set clock_net 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_net 1
      }
    }
    if {$clock_net} {
      continue
    }
    set fast [fastest_master [$master getName]]
    if {$fast ne "NULL"} {
      $inst swapMaster $fast
      incr swapped
    }
  }
  incr slew_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# HOLD
# The faster thresholds shorten hold paths too. On each path under the
# hold margin at either corner, the data path's cells (flops and the
# clock tree excepted) take the next slower threshold, SLVT to LVT and LVT
# to RVT; a swap that takes setup through the cell under the setup margin
# is undone.
set hold_swaps 0
set setup_floor $::env(SWAP_SETUP_MARGIN)
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(SWAP_HOLD_MARGIN)]
  set candidates [path_cells $ends 0]
  set done [dict create]
  set swapped 0
  foreach {inst pin_name} $candidates {
    set name [$inst getName]
    if {[dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set pin [sta_pin $pin_name]
    if {[get_property $pin slack_max] < $setup_floor} {
      continue
    }
    set master [$inst getMaster]
    set slower [slower_master [$master getName]]
    if {$slower ne "NULL"} {
      $inst swapMaster $slower
      if {[get_property $pin slack_max] < $setup_floor} {
        $inst swapMaster $master
      } else {
        incr swapped
      }
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}


# CHECK
# No cell may have moved, changed size or orientation, been added or
# removed, or have another net on any pin, and no net may have lost its
# wires; only masters of the same size may differ.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "swap: cell $name was added"
  }
  set master [$inst getMaster]
  lassign [dict get $before $name] old_master location orient width height nets
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
      || $width != [$master getWidth] || $height != [$master getHeight]} {
    error "swap: cell $name moved or changed size ($old_master -> [$master getName])"
  }
  if {$nets ne [cell_nets $inst]} {
    error "swap: cell $name has other nets on its pins"
  }
  if {$old_master ne [$master getName]} {
    incr swaps
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "swap: cells were removed"
}
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    error "swap: net [$net getName] lost its wires"
  }
}

# The wires are unchanged, so the extraction still holds for every net.
read_parasitics $::env(STAGE_DIR)/routed.spef
swap_summary swapped
set handle [open $::env(STAGE_DIR)/summary.txt a]
puts $handle [format "cells swapped %d (faster for setup %d, slew drivers %d, slower for hold %d; flops kept for hold %d); no cell moved, resized, added or reconnected, no wire lost" $swaps $setup_swaps $slew_swaps $hold_swaps [dict size $flops_kept]]
close $handle

write_db $::env(STAGE_DIR)/swap.odb
puts [exec cat $::env(STAGE_DIR)/summary.txt]
