# Procedures of the top's clock tree, shared by the clock tree stage
# (flow/top/cts.tcl) and the balance on the global routes
# (flow/top/balance.tcl). The caller has opened the design and set block.

# The tile's registers see the clock up to this long after its clock pin at
# SS (the rising max_clock_tree_path of its slow view), and the tree counts
# the tile's port registers at that figure. OpenSTA does not give the value
# to Tcl, so it is read from the view's text.
proc tile_insertion_delay {} {
  set handle [open [lsearch -inline -glob $::env(MACRO_LIBS_SLOW) *gbp_tile_slow.lib]]
  set view [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)} $view -> value]} {
    error "clock: no max_clock_tree_path in the tile's slow view"
  }
  return $value
}

# Registers that capture the tiles' results, as a dict of instances
proc result_registers {} {
  set found [dict create]
  set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == gbp_tile"] -filter "direction == output"]
  foreach cell [get_fanout -from $tile_outputs -endpoints_only -only_cells -flat] {
    dict set found [sta::sta_to_db_inst $cell] 1
  }
  return $found
}

# The timing pin of a database pin, remembered in the global sta_pins
proc timing_pin {term} {
  global sta_pins
  if {![info exists sta_pins]} {
    set sta_pins [dict create]
  }
  if {![dict exists $sta_pins $term]} {
    dict set sta_pins $term [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
  return [dict get $sta_pins $term]
}

# Clock sinks below a net: clock gates, registers and blocks, through
# buffers and inverters
proc leaves {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isSequential] || [$master isBlock]} {
      lappend found $term
    } elseif {[regexp {^(BUF|INV)} [$master getName]] && [[[$term getInst] findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[leaves [[[$term getInst] findITerm Y] getNet]]
    }
  }
  return $found
}

# Mean latest rising arrival over pins (ps)
proc mean_arrival {terms} {
  set sum 0.0
  foreach term $terms {
    set value [get_property [timing_pin $term] arrival_max_rise]
    if {$value eq "" || $value in {INF -INF}} {
      error "clock: no clock arrival at [[$term getInst] getName]"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $terms]}]
}

# A feeder unit whose registers mostly capture the tiles' results aims
# FEEDER_RESULT_EARLY ps before the others, for hold from the tiles.
proc early {branch terms} {
  global result_cells
  set count 0
  foreach term $terms {
    incr count [dict exists $result_cells [$term getInst]]
  }
  return [expr {$branch ni {band port} && 2 * $count > [llength $terms] ? $::env(FEEDER_RESULT_EARLY) : 0}]
}
