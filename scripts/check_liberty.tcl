source flow/common/libraries.tcl

proc fail {message} {
  puts "liberty: FAIL $message"
  exit 1
}

proc picoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# INPUTS
set corner $::env(LIBERTY_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set libraries {}
foreach flavour {LVT RVT SLVT} {
  lappend libraries {*}[liberty_files $flavour $process]
}
lappend libraries {*}$::env(LIBERTY_MACROS)
foreach file [list $::env(LIBERTY_NETLIST) $::env(LIBERTY_SPEF) $::env(LIBERTY_SDC) {*}$libraries] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# DESIGN
suppress_msg 1212 1111
foreach file $libraries {
  read_liberty $file
}
read_verilog $::env(LIBERTY_NETLIST)
link_design $::env(LIBERTY_LEVEL)
read_spef $::env(LIBERTY_SPEF)

# CONSTRAINTS AS THE VIEW WAS WRITTEN
# The view's session moves port delays, port loads, derates and source
# latency aside and times the ports from their own pins with propagated
# clocks. Here the outputs keep one load, at which the view's tables are
# read. The constraints are read before the clocks are propagated, so that
# their port delays carry no reference pin and can be replaced.
set ::env(TIMING_VIEW) 1
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_load $::env(LIBERTY_LOAD) [all_outputs]
set clocks [get_clocks *]
set sources {}
foreach clock $clocks {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend inputs $port
  }
}

# CLOCK TO OUTPUT
# The inputs are unclocked here, so that only registers launch. The view
# takes every arrival, so false paths to the outputs (the top's scan
# outputs) are removed.
set_input_delay 0 $inputs
unset_path_exceptions -to [all_outputs]
foreach port [all_outputs] {
  foreach clock $clocks {
    foreach transition {rise fall} {
      foreach end [find_timing_paths -from $clock -${transition}_to $port -path_delay min_max \
          -unconstrained -group_path_count 1] {
        set kind [dict get {max output min {output min}} [$end min_max]]
        puts "timed $kind [get_full_name $port] [get_name $clock] $transition [picoseconds [$end data_arrival_time]]"
      }
    }
  }
}

# CLOCK INSERTION
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    regexp {^(rise|fall) -> } $line -> transition
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> minimum maximum]} {
      puts "timed insertion [get_name $clock] [get_name $clock] $transition $minimum $maximum"
    }
  }
}

# SETUP AND HOLD AT INPUTS
# The view's margin of an input is the worst over its endpoints of the data
# delay less the capture clock's latency plus the check. Each clock in turn
# launches every input, and only its own endpoints count. A maximum delay
# that ends on a pin without a check has no capture clock, and as in the
# view no arc.
foreach clock $clocks {
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    foreach transition {rise fall} {
      set worst {}
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
        -group_path_count 1000 -endpoint_path_count 1]
      if {[llength $ends] >= 1000} {
        fail "[get_full_name $port] reaches more endpoints than are searched"
      }
      foreach end $ends {
        if {[$end target_clk] ne $clock} {
          continue
        }
        set latency [$end target_clk_delay]
        set data [$end data_arrival_time]
        if {[$end min_max] eq "max"} {
          set kind setup
          set margin [expr {$data - $latency + [$end margin]}]
        } else {
          set kind hold
          set margin [expr {$latency - $data + [$end margin]}]
        }
        if {![dict exists $worst $kind] || $margin > [dict get $worst $kind]} {
          dict set worst $kind $margin
        }
      }
      dict for {kind margin} $worst {
        puts "timed $kind [get_full_name $port] [get_name $clock] $transition [picoseconds $margin]"
      }
    }
  }
}

puts "liberty: timed $corner"
