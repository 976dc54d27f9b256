source flow/common/libraries.tcl

set design $::env(BALANCE_DESIGN)
set minimum_ps $::env(BALANCE_MIN_PS)
set expected $::env(BALANCE_STAGES)

# LIBRARIES
foreach flavour {LVT RVT SLVT} {
  foreach file [liberty_files $flavour SS] {
    read_liberty $file
  }
}

# DESIGN
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design $::env(BALANCE_TOP)
}

# CLOCK
if {$::env(BALANCE_SDC) ne ""} {
  read_sdc $::env(BALANCE_SDC)
} else {
  create_clock -name clk_core -period $::env(BALANCE_PERIOD_PS) [get_ports clk_core]
}
if {$::env(BALANCE_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
if {$::env(BALANCE_SPEF) ne ""} {
  read_spef $::env(BALANCE_SPEF)
} elseif {[file extension $design] eq ".odb" && $::env(BALANCE_ESTIMATE)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# STAGE ENDPOINTS
# Arithmetic stage registers are named <unit>_s<k>_*, and only their D pins
# count, so that scan and enable pins stay out of the groups.
array set endpoints {}
array set grouped {}
array set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[regexp {/D$} $name]} {
    set data_pins($name) $pin
  }
  if {[regexp {(?:^|[./])([a-z][a-z0-9]*_s[0-9]+)_[^./]*/D$} $name -> stage]} {
    lappend endpoints($stage) $pin
    set grouped($name) $stage
  }
}

# UNNAMED LAST STAGES
# Synthesis names the last stage's registers of a unit after the unit's
# output port (y), so they carry no stage name. A unit's last expected stage,
# if no register has its name, takes the registers that the stage before it
# drives, apart from registers of any named stage. Only the last stage is
# derived, so that a middle stage without named registers still fails.
array set last {}
foreach stage $expected {
  if {[regexp {^(.*_s)([0-9]+)$} $stage -> unit index]} {
    if {![info exists last($unit)] || $index > $last($unit)} {
      set last($unit) $index
    }
  }
}
set notes {}
foreach stage $expected {
  if {[info exists endpoints($stage)] || ![regexp {^(.*_s)([0-9]+)$} $stage -> unit index]
      || $index != $last($unit)} {
    continue
  }
  set previous $unit[expr {$index - 1}]
  if {![info exists endpoints($previous)]} {
    continue
  }
  set outputs [get_pins -of_objects [get_cells -of_objects $endpoints($previous)] -filter "direction == output"]
  set found {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[info exists data_pins($name)] && ![info exists grouped($name)]} {
      lappend found $data_pins($name)
      set grouped($name) $stage
    }
  }
  if {[llength $found]} {
    set endpoints($stage) $found
    lappend notes "$stage: [llength $found] registers without a stage name that $previous drives"
  }
}

# WORST PATH OF EACH STAGE
# The delay of a path is its arrival at D less the clock's arrival at the
# launching register, so that clock latency does not count. With an ideal
# clock that is the path's own source latency. With a propagated one it is
# the clock pin's arrival, read only after the paths are put aside, because
# that query can free the path objects.
set propagated [get_property [lindex [all_clocks] 0] is_propagated]
set launch_pins [all_registers -edge_triggered -clock_pins]
set failures 0
set stages [lsort -dictionary -unique [concat $expected [array names endpoints]]]
puts [format "%-10s %9s %10s  %s" stage endpoints worst_ps "worst path"]
foreach stage $stages {
  if {![info exists endpoints($stage)]} {
    puts [format "%-10s %9d %10s  no register named %s_* and none driven by the stage before" $stage 0 - $stage]
    incr failures
    continue
  }
  set found {}
  foreach path [find_timing_paths -path_delay max -from $launch_pins -to $endpoints($stage) \
      -group_path_count [llength $endpoints($stage)] -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set latency [sta::time_sta_ui [$path source_clk_latency]]
    lappend found [list $arrival $latency [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }

  set worst -1.0
  set worst_text ""
  foreach item $found {
    lassign $item arrival latency start end
    if {$propagated} {
      set cell [get_cells -of_objects [get_pins $start]]
      set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
      set delay [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
    } else {
      set delay [expr {$arrival - $latency}]
    }
    if {$delay > $worst} {
      set worst $delay
      set worst_text "$start -> $end"
    }
  }

  if {$worst < 0} {
    puts [format "%-10s %9d %10s  no register-to-register path" $stage [llength $endpoints($stage)] -]
    incr failures
  } else {
    set mark [expr {$worst < $minimum_ps ? "  SHORT" : ""}]
    puts [format "%-10s %9d %10.1f  %s%s" $stage [llength $endpoints($stage)] $worst $worst_text $mark]
    if {$worst < $minimum_ps} {
      incr failures
    }
  }
}

foreach note $notes {
  puts $note
}

if {$failures} {
  puts "stage_balance: FAIL: $failures of [llength $stages] stages below $minimum_ps ps or without a path"
  exit 1
}
puts "stage_balance: PASS: [llength $stages] stages at $minimum_ps ps or more"
exit 0
