source flow/common/open.tcl
set block [ord::get_db_block]

# NET NAMES
# The clock tree stages name a buffer and the net that it drives alike
# (clock_trunk_1), and a uniquified delay buffer can meet a net's name too.
# In the extraction's SPEF a node of such a net (clock_trunk_1:82) then
# resolves to the instance, which has no such pin, and the reader drops the
# node (STA-1652): on run 032's routed top 511 clock nets lost parts of
# their parasitics. Each such net takes a suffix before any extraction.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instances $name]} {
    continue
  }
  set suffix 0
  while {[$block findNet ${name}_net$suffix] ne "NULL" || [dict exists $instances ${name}_net$suffix]} {
    incr suffix
  }
  $net rename ${name}_net$suffix
  incr renamed
}

set handle [open $::env(STAGE_DIR)/summary.txt w]
puts $handle "nets renamed $renamed (a name shared with an instance)"
close $handle
write_db $::env(STAGE_DIR)/eco.odb
