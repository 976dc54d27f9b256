yosys -import

# The SRAMs enter as cells with no contents, and the tile as a black box.
foreach file [lsearch -all -inline $::env(MACRO_LIBS_SLOW) *fakeram*] {
  read_liberty -lib -overwrite $file
}
set ::env(RTL_FILES) "--blackboxed-module gbp_tile --ignore-assertions $::env(RTL_FILES)"

source flow/common/synth.tcl

# TILE INSTANCES
# read_slang gives the black box the tile's local parameters, which no
# netlist reader accepts, so they are removed and the netlist written again.
set out $::env(STAGE_DIR)
tee -q -o $out/tile_cells.il dump t:gbp_tile
set handle [open $out/tile_cells.il]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } [read $handle]] {
  lappend names $name
}
close $handle
foreach name [lsort -unique $names] {
  setparam -unset $name t:gbp_tile
}
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
