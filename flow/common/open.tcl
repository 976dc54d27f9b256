source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner is SS (0.63 V, 100 C), the fast one FF (0.77 V, 25 C) and
# the typical one TT. A timing view is written in a session of its own
# corner, since with several loaded every view gets the slow clock-to-output.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The kit's FF Liberty of the RVT XOR, XNOR and half-adder cells names its
# arcs differently from SS, which OpenSTA reports for every cell.
suppress_message STA 1111
foreach corner $corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach file [liberty_files $flavour $process] {
      read_liberty -corner $corner $file
    }
  }
  set variable MACRO_LIBS_[string toupper $corner]
  if {[info exists ::env($variable)]} {
    foreach file $::env($variable) {
      read_liberty -corner $corner $file
    }
  }
}

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach flavour {LVT RVT SLVT} {
    read_lef [lef_file $flavour]
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    foreach file $::env(MACRO_LEFS) {
      read_lef $file
    }
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(LEVEL)
}

# CELLS
if {[info exists ::env(DONT_USE)]} {
  set_dont_use [get_lib_cells $::env(DONT_USE)]
}

# PARASITICS
# The platform's wire values, then the level's own placement estimate,
# calibrated on its routed extraction (RC_FILE, made by make LEVEL-rc).
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(RC_FILE)] && $::env(RC_FILE) ne ""} {
  source $::env(RC_FILE)
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
}

# CONSTRAINTS
# Each get_* call in the constraints must match something, so a stale name
# stops the flow instead of leaving a warning.
proc read_constraints {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$status} {
    error $message
  }
}

# From the clock tree on, the port budgets count from the tree's mean
# arrival, which the constraints look up when this is set.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}

proc read_stage_constraints {} {
  read_constraints $::env(SDC)
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    read_constraints $::env(FLOW_SDC)
  }
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
  set ::constraints_read 1
}

# ROUTED DATABASE
# Here the constraints wait for the extraction, which the stage reads by
# read_parasitics. The port budgets count from the register nearest the
# mean arrival as timed when the constraints are read. Picked before the
# extraction, on run 023's top it sat 50 ps before the mean at SS and
# 39 ps at FF, and every port path moved by about as much.
set routed 0
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}

# read_spef without -corner annotates the first corner only. The fast
# corner kept the placement estimate, and run 023's fix stage read 49.0 ps
# of setup at FF on a path where sign-off read 33.0 ps.
proc read_parasitics {file} {
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
  if {$::env(STAGE_TIMING) && ![info exists ::constraints_read]} {
    read_stage_constraints
    # Read again, as sign-off does. Read only before the constraints, the
    # tile's slow view came out with 12 ps more clock-to-output.
    foreach corner $::corners {
      read_spef -corner $corner $file
    }
  }
}

if {$::env(STAGE_TIMING) && !$routed} {
  read_stage_constraints
}
