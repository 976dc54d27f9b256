source flow/common/open.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The tree is routed on the upper layers, whose resistance is far below the
# platform's single estimate for clock wires.
set_routing_layers -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# TILE INSERTION DELAY
source flow/top/clock.tcl
set tile_insertion [tile_insertion_delay]
puts [format "cts: tile insertion delay %.1f ps at SS" $tile_insertion]

# CLOCK SINKS
set root_net [[$block findBTerm clk_core] getNet]
set sta_pins [dict create]
foreach pin [get_pins -hierarchical {*/CLK */clk */clk_core}] {
  dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}

# Each feeder group and the two tiles whose operands it drives
set feeder_tiles [dict create]
foreach tile [get_cells -filter "ref_name == gbp_tile"] {
  set owners [dict create]
  foreach cell [get_fanin -to [get_pins -of_objects $tile -filter "direction == input"] -startpoints_only -only_cells -flat] {
    dict incr owners [lindex [split [get_full_name $cell] .] 0]
  }
  set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $owners] 0]
  dict lappend feeder_tiles $owner [sta::sta_to_db_inst $tile]
}

# Registers on the stream ports
set port_cells [dict create]
set stream_inputs [get_ports {fac_valid fac_data[*] bel_ready}]
set stream_outputs [get_ports {fac_ready bel_valid bel_data[*] bel_last}]
foreach cell [concat [get_fanout -from $stream_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $stream_outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [sta::sta_to_db_inst $cell] 1
}

# Registers that capture the tiles' results
set result_cells [result_registers]

# Branches: each feeder group, the port registers with their clock gate,
# and the band
proc branch_of {inst} {
  global feeder_tiles port_cells
  foreach feeder [dict keys $feeder_tiles] {
    if {[string match $feeder.* [$inst getName]]} {
      return [string map {u_ {}} $feeder]
    }
  }
  set insts [list $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set insts [lmap term [[[$inst findITerm GCLK] getNet] getITerms] {$term getInst}]
  }
  foreach inst $insts {
    if {[dict exists $port_cells $inst]} {
      return port
    }
  }
  return band
}
foreach term [$root_net getITerms] {
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "gbp_tile"} {
    continue
  } elseif {[string match fakeram* [$master getName]]} {
    lappend sink_lists([list band srams]) $term
  } elseif {[string match ICG* [$master getName]]} {
    lappend sink_lists([list [branch_of $inst] gates]) $term
  } elseif {[$master isSequential]} {
    lappend sink_lists([list [branch_of $inst] registers]) $term
  } else {
    error "cts: clk_core drives [$inst getName] ([$master getName]), which is no clock sink"
  }
}
set sinks [dict create]
foreach key [lsort [array names sink_lists]] {
  dict set sinks {*}$key $sink_lists($key)
}
dict for {branch kinds} $sinks {
  puts "cts: branch $branch, [join [lmap {kind terms} $kinds {concat [llength $terms] $kind}] {, }]"
}

# TRUNK AND BRANCHES
# Buffers go in from the sinks up, each taking its loads off clk_core.
proc centre {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [$term getAvgXY] found term_x term_y
    incr x $term_x
    incr y $term_y
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}
proc add_buffer {name cell terms xy} {
  global micron
  set pins [lmap term $terms {timing_pin $term}]
  lassign $xy x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  if {[llength $pins] > 1} {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location $location -buffer_name $name -net_name $name
  } else {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name $name
  }
  set net [[lindex $terms 0] getNet]
  $net setSigType CLOCK
  set inst [[$net getFirstOutput] getInst]
  if {$name ne "clock_delay"} {
    $inst rename $name
    $net rename $name
  }
  return $inst
}
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set trunk_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set trunk_y [expr {[[$clock_pin getBBox] yMax] + 2 * $micron}]

# Group roots: the clock gates, the SRAMs and the registers of each branch.
# Registers are grouped by squares of CLOCK_GROUP_SPAN um. One tree over
# the band's whole height left leaves of registers 185 um apart, with up to
# 222 ps of clock slew at SS.
set span [expr {$::env(CLOCK_GROUP_SPAN) * $micron}]
set roots [dict create]
dict for {branch kinds} $sinks {
  dict for {kind terms} $kinds {
    if {$kind ne "registers"} {
      dict set roots $branch $kind [add_buffer clock_${branch}_$kind $::env(CLOCK_BRANCH_BUFFER) $terms [centre $terms]]
      continue
    }
    array unset squares
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      lappend squares([expr {$x / $span}],[expr {$y / $span}]) $term
    }
    set index 0
    foreach square [lsort [array names squares]] {
      set name clock_${branch}_registers_$index
      dict set roots $branch registers_$index [add_buffer $name $::env(CLOCK_BRANCH_BUFFER) $squares($square) [centre $squares($square)]]
      incr index
    }
  }
}

# Feeder branches. A buffer at the channel mouth, in the band's edge strip,
# drives the two tiles' clock pins across the channel and, through a branch
# buffer beside it, the feeder group. The feeder's extra delay goes in at
# that branch buffer, so that it stands in the band and not in the channel.
set mouths [dict create]
dict for {feeder tiles} $feeder_tiles {
  set branch [string map {u_ {}} $feeder]
  set pins [lmap tile $tiles {$tile findITerm clk_core}]
  lassign [centre $pins] pin_x channel_y
  set channel_y [expr {round(double($channel_y) / $micron) * $micron}]
  set edge [[[lindex $tiles 0] getBBox] xMin]
  foreach tile $tiles {
    foreach x [list [[$tile getBBox] xMin] [[$tile getBBox] xMax]] {
      if {abs($x - $trunk_x) < abs($edge - $trunk_x)} {
        set edge $x
      }
    }
  }
  set mouth_x [expr {$edge + ($trunk_x > $edge ? 3 : -3) * $micron}]
  set inputs [lmap inst [dict values [dict get $roots $branch]] {$inst findITerm A}]
  set group [add_buffer clock_$branch $::env(CLOCK_BRANCH_BUFFER) $inputs [list $mouth_x $channel_y]]
  set channel [add_buffer clock_${branch}_channel $::env(CLOCK_TRUNK_BUFFER) \
    [concat $pins [list [$group findITerm A]]] [list $mouth_x $channel_y]]
  dict set roots $branch branch $group
  dict set roots $branch channel $channel
  dict lappend mouths $channel_y [$channel findITerm A]
}

# Band and port branches
foreach branch {band port} {
  set inputs [lmap inst [dict values [dict get $roots $branch]] {$inst findITerm A}]
  dict set roots $branch branch [add_buffer clock_$branch $::env(CLOCK_BRANCH_BUFFER) $inputs [centre $inputs]]
}

# The trunk runs north from the clock pin, up the band, with a buffer at
# each channel's height. The band and port branches leave it at the node
# nearest the band's group roots, through a buffer of their own that keeps
# the trunk's net short. Taken from the last node, they shared more of the
# trunk with the C34 feeders, but the band's large gated trees then set the
# register target at 745 ps at SS instead of 637 ps, and every other group
# needed that much more delay.
set heights [lsort -integer [dict keys $mouths]]
lassign [centre [lmap inst [dict values [dict get $roots band]] {$inst findITerm A}]] band_x band_y
set spur_node 0
foreach height $heights {
  if {abs($height - $band_y) < abs([lindex $heights $spur_node] - $band_y)} {
    set spur_node [lsearch $heights $height]
  }
}
set spur [add_buffer clock_spur $::env(CLOCK_TRUNK_BUFFER) \
  [list [[dict get $roots band branch] findITerm A] [[dict get $roots port branch] findITerm A]] \
  [list $trunk_x [lindex $heights $spur_node]]]
set above {}
for {set index [expr {[llength $heights] - 1}]} {$index >= 0} {incr index -1} {
  set height [lindex $heights $index]
  set loads [concat [dict get $mouths $height] $above]
  if {$index == $spur_node} {
    lappend loads [$spur findITerm A]
  }
  set node [add_buffer clock_trunk_[expr {$index + 1}] $::env(CLOCK_TRUNK_BUFFER) $loads [list $trunk_x $height]]
  set above [list [$node findITerm A]]
}
add_buffer clock_trunk_0 $::env(CLOCK_TRUNK_BUFFER) $above [list $trunk_x $trunk_y]
if {[llength [$root_net getITerms]] != 1} {
  error "cts: clk_core drives [llength [$root_net getITerms]] pins besides the trunk's root"
}
puts [format "cts: trunk at x = %.1f um, nodes at y = %s um" [expr {double($trunk_x) / $micron}] \
  [join [lmap y [concat $trunk_y $heights] {format %.1f [expr {double($y) / $micron}]}] {, }]]

# CLOCK TREE
# Trees are built below the group roots and the clock gates only, so the
# trunk and branches stay as placed, and a gate's registers get a tree only
# if its output net is listed. The group roots are held fixed meanwhile: the
# tree builder copies a root whose sinks lie further apart than its longest
# wire, and a copy would miss the root's delay buffers. The tree's nets keep
# the default rule: with double spacing on them the global router restarted
# its overflow iterations for each clock net that it relaxed.
detailed_placement
set tree_nets {}
set group_roots {}
dict for {branch kinds} $roots {
  dict for {kind inst} $kinds {
    if {$kind ni {branch channel}} {
      lappend tree_nets [[$inst findITerm Y] getNet]
      lappend group_roots $inst
      $inst setPlacementStatus FIRM
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [[$block findBTerm clk_reg] getNet]
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none
foreach inst $group_roots {
  $inst setPlacementStatus PLACED
}
repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]

# BALANCE
# Each unit is brought to its target arrival at SS by buffers at its
# input, measured one round at a time. A unit is the registers of a group
# root, the registers of one clock gate, an SRAM's clock pin or a feeder's
# pair of tile clock pins, whose delay goes in at the channel buffer ahead
# of the feeder's too. Feeder registers that capture the tiles' results aim
# FEEDER_RESULT_EARLY ps before the rest, for hold from the tiles.
proc add_delay {term count} {
  lassign [$term getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    add_buffer clock_delay $::env(CLOCK_DELAY_BUFFER) [list $term] [list $x $y]
  }
}

# Each SRAM's clock pin gets a buffer of its own before anything is
# measured. The tree builder leaves the SRAMs on long leaf wires, where a
# delay buffer at one pin made its neighbour up to 150 ps earlier.
set units {}
set tile_units {}
dict for {branch kinds} $roots {
  dict for {kind inst} $kinds {
    if {$kind ni {branch channel}} {
      set below [leaves [[$inst findITerm Y] getNet]]
    }
    switch -glob $kind {
      registers_* {
        lappend units [list $branch [$inst findITerm A] $below [early $branch $below] $inst]
      }
      gates {
        foreach gate $below {
          set registers [leaves [[[$gate getInst] findITerm GCLK] getNet]]
          lappend units [list $branch $gate $registers [early $branch $registers] $inst]
        }
      }
      srams {
        foreach sram $below {
          add_delay $sram 1
          lappend units [list $branch $sram [list $sram] 0 $inst]
        }
      }
      channel {
        set pins [lmap tile [dict get $feeder_tiles u_$branch] {$tile findITerm clk_core}]
        lappend tile_units [list $branch [$inst findITerm A] $pins $tile_insertion $inst]
      }
    }
  }
}

# The registers' target is the latest unit's arrival with its offset
estimate_parasitics -placement
set target 0.0
foreach unit [concat $units $tile_units] {
  lassign $unit branch point terms offset
  set target [expr {max($target, [mean_arrival $terms] + $offset)}]
}
set target [expr {ceil($target)}]
puts [format "cts: register target %.0f ps at SS, tile clock pins %.1f ps" $target [expr {$target - $tile_insertion}]]

proc balance {units} {
  global target
  set steps [dict create]
  set added [dict create]
  for {set round 0} {$round < $::env(CLOCK_DELAY_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set open 0
    foreach unit $units {
      lassign $unit branch point terms offset
      set now [mean_arrival $terms]
      if {[dict exists $added $point]} {
        lassign [dict get $added $point] count before
        dict unset added $point
        if {$now - $before > 2 * $count} {
          dict set steps $point [expr {($now - $before) / $count}]
        }
      }
      set need [expr {$target - $offset - $now}]
      if {$need <= $::env(CLOCK_TARGET_TOLERANCE)} {
        continue
      }
      if {[dict exists $steps $point]} {
        set count [expr {max(1, int($need / [dict get $steps $point] + 0.25))}]
      } else {
        set count [expr {max(1, int($need / $::env(CLOCK_DELAY_STEP)))}]
      }
      set count [expr {min($count, $::env(CLOCK_DELAY_BATCH))}]
      puts [format "cts: %s at %.1f ps, %.1f ps early, %d delay buffers" [[$point getInst] getName] $now $need $count]
      add_delay $point $count
      dict set added $point [list $count $now]
      incr open
    }
    if {!$open} {
      return
    }
  }
  puts "cts: balance stopped after $::env(CLOCK_DELAY_ROUNDS) rounds"
}

# For each set of units behind one point, the unit that needs least
proc latest {units point} {
  global target
  set found ""
  foreach unit $units {
    lassign $unit branch unit_point terms offset group
    set need [expr {$target - $offset - [mean_arrival $terms]}]
    if {$found eq "" || $need < [lindex $found 0]} {
      set found [list $need [list $branch $point $terms $offset $group]]
    }
  }
  return [lindex $found 1]
}

# The tiles' delay goes in first, at the channel buffer. Then a branch's
# common delay at its branch buffer, up to its latest unit's need, then a
# group's at its group root, then each unit's own, so that paths between
# units share as much of the delay as they can.
balance $tile_units
set common {}
dict for {branch kinds} $roots {
  set members [lsearch -all -inline -exact -index 0 $units $branch]
  lappend common [latest $members [[dict get $kinds branch] findITerm A]]
}
balance $common
set common {}
dict for {branch kinds} $roots {
  dict for {kind inst} $kinds {
    set members [lsearch -all -inline -exact -index 4 $units $inst]
    if {[llength $members] > 1} {
      lappend common [latest $members [$inst findITerm A]]
    }
  }
}
balance $common
balance $units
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

# ARRIVALS
set handle [open $::env(STAGE_DIR)/arrivals.rpt w]
puts $handle [format "%-40s %6s %8s %8s %8s %8s" unit pins target mean min max]
set all {}
set port {}
foreach unit [concat $tile_units $units] {
  lassign $unit branch point terms offset
  set values [lmap term $terms {get_property [timing_pin $term] arrival_max_rise}]
  puts $handle [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f" $branch/[[$point getInst] getName] [llength $terms] \
    [expr {$target - $offset}] [mean_arrival $terms] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  foreach term $terms {
    if {[[[$term getInst] getMaster] isSequential]} {
      lappend all $term
      if {[dict exists $port_cells [$term getInst]]} {
        lappend port $term
      }
    }
  }
}
set mean [mean_arrival $all]
set skew 0.0
foreach term $port {
  set skew [expr {max($skew, abs([get_property [timing_pin $term] arrival_max_rise] - $mean))}]
}
set slew 0.0
foreach term $all {
  set pin [timing_pin $term]
  set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts $handle [format "registers of clk_core: %d, mean %.1f ps at SS; port registers: %d, farthest %.1f ps from the mean; worst register clock slew %.1f ps" \
  [llength $all] $mean [llength $port] $skew $slew]
close $handle
puts [exec cat $::env(STAGE_DIR)/arrivals.rpt]

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/cts.odb
source flow/common/report.tcl
