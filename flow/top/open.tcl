source flow/common/libraries.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# The SRAMs have one view, read at both corners. The tile has its own slow and fast views.
define_corners slow fast
foreach flavour {LVT RVT SLVT} {
  foreach file [liberty_files $flavour SS] {
    read_liberty -corner slow $file
  }
  foreach file [liberty_files $flavour FF] {
    read_liberty -corner fast $file
  }
}
foreach file $::env(TOP_MACRO_LIBS_SLOW) {
  read_liberty -corner slow $file
}
foreach file $::env(TOP_MACRO_LIBS_FAST) {
  read_liberty -corner fast $file
}

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach flavour {LVT RVT SLVT} {
    read_lef [lef_file $flavour]
  }
  foreach file $::env(TOP_MACRO_LEFS) {
    read_lef $file
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(LEVEL)
}

# PARASITICS
# A netlist has no tracks yet, so its layers are set once it has a floorplan.
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops drop analysis on
# the power mesh, so they get 8.4 and 8.9 mohm a square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
}

# CONSTRAINTS
# Every get_* in the constraints must match something, so a stale name stops
# the run instead of leaving a warning.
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

if {$::env(STAGE_TIMING)} {
  read_constraints $::env(SDC)
}
