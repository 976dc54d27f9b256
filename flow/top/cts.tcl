source flow/common/open.tcl
set block [ord::get_db_block]

# CLOCK WIRES
# The tree is routed on the upper layers, whose resistance is far below the
# platform's single estimate for clock wires.
set_routing_layers -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net for the build
# and join the register tree's nearest leaf afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set term [$inst findITerm clk]
    lappend sram_pins $term [$term getNet]
    $term disconnect
  }
}

# CLOCK TREE
# The tree's nets keep the default rule. With double spacing on them the
# global router restarted its overflow iterations for each clock net that
# it relaxed, and had not finished the tile after 20 minutes. The tiles'
# clock pins are sinks with the insertion delay of their views, so the
# tree reaches them earlier by that much.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none \
  -repair_clock_nets

# Nets of the tree below a root net, through buffers and inverters only
proc tree_nets {net} {
  set nets [list $net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && [[$term getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

foreach {term root} $sram_pins {
  lassign [$term getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach net [tree_nets $root] {
    set flops 0
    foreach sink [$net getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {!$flops} {
      continue
    }
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf found for [[$term getInst] getName]"
  }
  $term connect $best
  puts [format "cts: %s/clk on %s, %.1f um from its driver" [[$term getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

# CONSTRAINTS ON THE TREE
# The port budgets are read again so that they count from the mean arrival
# at the registers, which the tree has just set.
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$::env(FLOW_SDC) ne ""} {
  read_constraints $::env(FLOW_SDC)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(STAGE_DIR)/skew.rpt

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/cts.odb
source flow/common/report.tcl
