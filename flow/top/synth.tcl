yosys -import

# The SRAMs enter as cells with no contents, and the tile as a black box
# (RTL_FILES names it to read_slang).
foreach file $::env(TOP_MACRO_LIBS) {
  read_liberty -lib -overwrite $file
}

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
