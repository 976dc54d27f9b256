# DETAILED ROUTE OF CHANGED NETS
# Shared by the slew and fix stages and by flow/common/reroute.tcl. The
# nets that a stage changed have lost their wires and have new guides;
# every other net keeps its wires.
#
# The router can stop with DRT-1231 (a pin without an access point) on a
# pin of a net that the stage did not change, beside a new cell: on run
# 022's top, two scan enable pins of feeder flops, ten minutes into the
# first pass. A second detailed_route in the same session then never
# converged on run 032's top (67,118 violations after its first pass
# against 35,173 for the whole first route, and 26,203 after nine passes),
# so each try starts in a session of its own from the database as it was
# before the first try (reroute.odb): the pins that the router named are
# added to reroute_pins.txt, and flow/common/reroute.tcl takes their nets'
# wires away too and routes again.

proc route_summary {tag} {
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

# The nets of the pins named in reroute_pins.txt lose their wires.
proc route_unwire_named {} {
  set block [ord::get_db_block]
  set file $::env(STAGE_DIR)/reroute_pins.txt
  if {![file exists $file]} {
    return
  }
  foreach pin [split [string trim [exec cat $file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "route: no instance for pin $pin named by DRT-1231"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route: $pin named by DRT-1231, net [$net getName] routed again"
  }
}

# Routes and writes STAGE_DIR/OUTPUT with its antenna report, and returns 1;
# on DRT-1231 it adds the named pins to reroute_pins.txt and returns 0
# without writing OUTPUT. Any other error stops the stage.
proc route_changed {output} {
  set route [list detailed_route \
    -output_drc $::env(STAGE_DIR)/drc.rpt \
    -output_maze $::env(STAGE_DIR)/maze.log \
    -drc_report_iter_step 10 \
    -save_guide_updates \
    -verbose 1]
  # tee runs its command as a list, without substitution: the command is
  # built with list.
  if {[catch {tee -variable route_log $route} message]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
      error $message
    }
    set handle [open $::env(STAGE_DIR)/reroute_pins.txt a]
    foreach {- pin} $pins {
      puts $handle $pin
    }
    close $handle
    puts "route: DRT-1231; the route starts again in a session of its own (flow/common/reroute.tcl)"
    return 0
  }
  check_antennas -report_file $::env(STAGE_DIR)/antennas.rpt
  write_db $::env(STAGE_DIR)/$output
  return 1
}

# The new route's extraction, for the summary only: the next stage
# extracts the written database again in a session of its own.
proc route_result {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/rerouted.spef
  read_parasitics $::env(STAGE_DIR)/rerouted.spef
  route_summary rerouted
  puts [exec cat $::env(STAGE_DIR)/summary.txt]
}
