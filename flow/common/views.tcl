# One corner is loaded, with the constraints' driving cells left out.
source flow/common/open.tcl
read_parasitics $::env(STAGE_DIR)/../final/final.spef

# The view holds the tree's insertion delay and no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) -library_name $::env(LEVEL)_$::env(CORNERS) $::env(STAGE_DIR)/$::env(LEVEL)_$::env(CORNERS).lib

if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(LEVEL).lef

  # CONSTRAINTS AND PIN ORDER
  # The constraints as the flow read them, and each pin with its edge,
  # layer and centre in um, in the order of the edge from its lower end.
  write_sdc -no_timestamp $::env(STAGE_DIR)/$::env(LEVEL).sdc
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list \
          west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
          south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set edge west
        set nearest [dict get $distances west]
        foreach {side distance} $distances {
          if {$distance < $nearest} {
            set edge $side
            set nearest $distance
          }
        }
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend rows [list $edge $along [$term getName] [[$box getTechLayer] getName] \
          [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
      }
    }
  }
  set handle [open $::env(STAGE_DIR)/$::env(LEVEL)_pins.csv w]
  puts $handle "edge,pin,layer,x_um,y_um"
  foreach edge {south east north west} {
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row side along name layer x y
      puts $handle [format "%s,%s,%s,%.3f,%.3f" $side $name $layer $x $y]
    }
  }
  close $handle
}
