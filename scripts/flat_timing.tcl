source flow/common/libraries.tcl

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Runs a command with its report captured, and fails on an error or on any
# warning in the report.
proc without_warnings {step command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$step: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] \n]
    fail "$step: [llength $warnings] warnings, such as [lindex $warnings 0]"
  }
  return $text
}

# INPUTS
set corner [setting FLAT_CORNER slow]
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
}
set top_netlist [setting FLAT_TOP_NETLIST build/gbp_top/final/final.v]
set top_spef [setting FLAT_TOP_SPEF build/gbp_top/final/final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST build/gbp_tile/final/final.v]
set tile_spef [setting FLAT_TILE_SPEF build/gbp_tile/final/final.spef]
set sdc [setting FLAT_SDC constraints/gbp_top_func.sdc]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set feeders {u_feeder0 u_feeder1 u_feeder2 u_feeder3}

set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavour {LVT RVT SLVT} {
  lappend libraries {*}[liberty_files $flavour $process]
}
foreach sram {fakeram_256x128 fakeram7_64x256} {
  lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/$sram.lib
}
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc {*}$libraries] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
puts "flat: corner $corner ($process)"
set started [clock seconds]

# LIBRARIES
# Both messages are known faults of the kit's Liberty: timing groups on
# output pins, and FF arcs of a few RVT cells named apart from SS.
suppress_msg 1212 1111
foreach file $libraries {
  read_liberty $file
}

# DESIGN
# One tile netlist serves all eight instances. A tile that is missing or
# misspelt in the top would link as a black box, which is why every leaf
# instance must have a Liberty cell.
without_warnings link {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design gbp_top
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq "" || [get_property $cell ref_name] ne "gbp_tile" || ![get_property $cell is_hierarchical]} {
    fail "link: $tile is not a linked gbp_tile"
  }
}
set leaves [get_cells -hierarchical * -filter "is_hierarchical == 0"]
set unlinked {}
foreach cell $leaves {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  fail "link: [llength $unlinked] instances without a Liberty cell, such as [lrange $unlinked 0 4]"
}
puts "flat: leaf_instances [llength $leaves]"

# TILE PORTS
# Every tile input must be driven from the top and every output must load
# something there, so a cut boundary net fails here rather than leaving a
# register untimed. The top reads op_ready only in an assertion, so
# synthesis leaves it without a load.
set unloaded {op_ready}
set cut {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] end] in $unloaded} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      lappend cut $name
      continue
    }
    set input [expr {[get_property $pin direction] eq "input"}]
    set found 0
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne $name
          && [get_property $other direction] eq [expr {$input ? "output" : "input"}]} {
        set found 1
        break
      }
    }
    if {!$found} {
      set port [get_ports -quiet [get_full_name $net]]
      set found [expr {$port ne "" && [get_property $port direction] eq [expr {$input ? "input" : "output"}]}]
    }
    if {!$found} {
      lappend cut $name
    }
  }
}
if {[llength $cut]} {
  fail "link: [llength $cut] tile pins without a driver or load in the top, such as [lrange $cut 0 4]"
}

# PARASITICS
# Every SPEF is read before the first timing query. A boundary net is one
# parasitic network joined at the tile pin, and OpenSTA keeps the delays
# that it has already computed on that net if a tile SPEF arrives later.
without_warnings "read_spef $top_spef" {
  read_spef $top_spef
}
foreach tile $tiles {
  without_warnings "read_spef -path $tile" {
    read_spef -path $tile $tile_spef
  }
}

# Drivers without parasitics are faults, apart from those that load nothing
# (unused input ports, and the clock tree's dummy loads).
set report [without_warnings annotation {
  report_parasitic_annotation -report_unannotated
}]
set unannotated {}
set partial {}
set list ""
foreach line [split $report \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set list unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set list partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend $list $name
  }
}
set missing {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net]]
  if {$pin ne ""} {
    incr loads -1
  }
  set port [get_ports -quiet [get_full_name $net]]
  if {$loads > 0 || ($port ne "" && [get_property $port direction] eq "output")} {
    lappend missing $name
  }
}
puts "flat: unannotated_drivers [llength $missing]"
puts "flat: partially_annotated_drivers [llength $partial]"
if {[llength $missing] || [llength $partial]} {
  fail "parasitics: [llength $missing] unannotated and [llength $partial] partially annotated drivers, such as [lrange [concat $missing $partial] 0 4]"
}

# CONSTRAINTS
# FLAT_CRPR=0 turns common path pessimism removal off for a quicker run.
# Every slack is then lower or equal, so a pass still holds, but a hold
# failure may be false because the derated common clock path counts twice.
if {![setting FLAT_CRPR 1]} {
  set sta_crpr_enabled 0
}
puts "flat: crpr [expr {$sta_crpr_enabled ? "on" : "off"}]"

# The port budgets count from the mean arrival of the propagated clock.
set ::clock_tree_built 1
without_warnings "read_sdc $sdc" {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "flat: port_reference $clock $pin"
}

# SLACK
set failures {}
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  if {abs($slack) > 1e20} {
    lappend failures "no constrained $check path"
    puts "flat: ${check}_slack_ps none"
    continue
  }
  puts [format "flat: %s_slack_ps %.1f" $check $slack]
  puts [format "flat: %s_tns_ps %.1f" $check [total_negative_slack -$delay]]
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps" $check $slack]
  }
}

# REGISTER GROUPS
proc group_of {name} {
  if {[regexp {^(u_tile\d+)/} $name -> group] || [regexp {^(u_feeder\d+)\.} $name -> group]} {
    return $group
  }
  return top
}
array set clock_pins {}
array set data_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend clock_pins([group_of [get_full_name $pin]]) $pin
}
foreach pin [all_registers -edge_triggered -data_pins] {
  lappend data_pins([group_of [get_full_name $pin]]) $pin
}
foreach group [concat $tiles $feeders] {
  if {![info exists clock_pins($group)]} {
    fail "design: no register in $group"
  }
}

# PATHS ENDING IN EACH TILE
# These include the paths into the tile. A search restricted to paths from
# the tile's own registers takes about a minute for each tile.
foreach tile $tiles {
  set line "flat: $tile ending"
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to $data_pins($tile) -group_path_count 1 -endpoint_path_count 1]
    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    append line " ${check}_slack_ps $slack"
  }
  puts $line
}

# BOUNDARY REGISTERS
# Each tile pin joins the registers in its fan-in to those in its fanout.
# The pairs give the boundary paths and their clock skew, the capture
# register's clock arrival less the launch register's (late arrivals).
array set register_clock {}
proc clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [get_property $pin is_register_clock]} {
    return $pin
  }
  set name [get_full_name $cell]
  if {![info exists ::register_clock($name)]} {
    set ::register_clock($name) [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
  return $::register_clock($name)
}
proc arrival {pin} {
  if {$pin eq "" || [get_property $pin is_port]} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

set pairs {}
foreach tile $tiles {
  foreach direction {into out_of} {
    set launch($tile,$direction) {}
    set capture($tile,$direction) {}
  }
  foreach pin [get_pins $tile/*] {
    if {[get_full_name $pin] eq "$tile/clk_core"} {
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}]
    set starts [get_fanin -to $pin -flat -startpoints_only]
    set ends [get_fanout -from $pin -flat -endpoints_only]
    lappend launch($tile,$direction) {*}$starts
    lappend capture($tile,$direction) {*}$ends
    foreach start $starts {
      set start_clock [clock_pin $start]
      set start_arrival [arrival $start_clock]
      if {$start_arrival eq ""} {
        continue
      }
      foreach end $ends {
        set end_clock [clock_pin $end]
        set end_arrival [arrival $end_clock]
        if {$end_arrival ne ""} {
          lappend pairs [list $tile $direction [get_full_name $start_clock] [get_full_name $end_clock] \
            $start_arrival $end_arrival]
        }
      }
    }
  }
}

# PATHS ACROSS EACH TILE BOUNDARY
# Every path from the fan-in registers of a tile's inputs to its fanout
# registers crosses the boundary, and likewise for its outputs.
foreach tile $tiles {
  foreach direction {into out_of} {
    foreach {check delay} {setup max hold min} {
      set paths {}
      if {[llength $launch($tile,$direction)] && [llength $capture($tile,$direction)]} {
        set paths [find_timing_paths -path_delay $delay -from $launch($tile,$direction) \
          -to $capture($tile,$direction) -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $paths]} {
        lappend failures "no $check path $direction $tile"
        puts "flat: $tile $direction ${check}_slack_ps none"
        continue
      }
      set path [lindex $paths 0]
      puts [format "flat: %s %s %s_slack_ps %.1f from %s to %s" $tile $direction $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# CLOCK ARRIVAL
# The spread of the late clock arrival over the registers of each tile and
# feeder group.
foreach group [concat $tiles $feeders] {
  set arrivals [lsort -real [lmap pin $clock_pins($group) {get_property $pin arrival_max_rise}]]
  puts [format "flat: clock %s registers %d arrival_ps %.1f to %.1f spread_ps %.1f" $group \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# FEEDER TO TILE SKEW
# For each feeder group and each tile it talks to: the clock arrival at the
# feeder's registers and at the tile's port registers behind that boundary,
# and the worst skew of any register pair that a boundary path joins.
foreach feeder $feeders {
  foreach tile $tiles {
    set worst ""
    set feeder_arrivals {}
    set tile_arrivals {}
    foreach pair $pairs {
      lassign $pair pair_tile direction start end start_arrival end_arrival
      set outside [expr {$direction eq "into" ? $start : $end}]
      if {$pair_tile ne $tile || [group_of $outside] ne $feeder} {
        continue
      }
      if {$direction eq "into"} {
        lappend feeder_arrivals $start_arrival
        lappend tile_arrivals $end_arrival
      } else {
        lappend feeder_arrivals $end_arrival
        lappend tile_arrivals $start_arrival
      }
      set skew [expr {$end_arrival - $start_arrival}]
      if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew $start $end]
      }
    }
    if {$worst eq ""} {
      continue
    }
    set feeder_arrivals [lsort -real $feeder_arrivals]
    set tile_arrivals [lsort -real $tile_arrivals]
    lassign $worst skew start end
    puts [format "flat: boundary %s %s feeder_arrival_ps %.1f to %.1f tile_arrival_ps %.1f to %.1f worst_skew_ps %.1f from %s to %s" \
      $feeder $tile [lindex $feeder_arrivals 0] [lindex $feeder_arrivals end] \
      [lindex $tile_arrivals 0] [lindex $tile_arrivals end] $skew $start $end]
  }
}

# WORST PATHS
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1

puts "flat: runtime_s [expr {[clock seconds] - $started}]"
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "flat: PASS"
exit 0
