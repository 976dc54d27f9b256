yosys -import
source flow/common/libraries.tcl

set top $::env(LEVEL)
set out $::env(STAGE_DIR)
set flavours $::env(SYNTH_VT)
set primary [lindex $flavours 0]

# LIBRARIES
set liberty_args {}
foreach flavour $flavours {
  foreach file [liberty_files $flavour SS] {
    read_liberty -lib -overwrite $file
    lappend liberty_args -liberty $file
  }
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# READ
read_slang --top $top --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Modules named in SYNTH_KEEP stay whole through mapping, so that ABC maps
# each on its own and no logic is merged across its ports.
# read_slang names each instance's module MODULE$PATH.
foreach module $::env(SYNTH_KEEP) {
  setattr -mod -set keep_hierarchy 1 ${module}\$*
}

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
synth -top $top -flatten -run fine:check -extra-map +/choices/kogge-stone.v {*}$::env(SYNTH_ARGS)
opt -purge

# FLIP-FLOPS
# Registers are named after their outputs so that equivalence pairs them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [lindex [liberty_files $primary SS] end] {*}$dont_use_args
opt

# MAPPING
# The delay target is SYNTH_DELAY_PS where set, else the clock period.
setundef -zero
set delay [expr {[info exists ::env(SYNTH_DELAY_PS)] ? $::env(SYNTH_DELAY_PS) : $::env(CLOCK_PERIOD_PS)}]
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[flavour_suffix $primary]"
puts $handle "set_load 4"
close $handle
# Yosys fills in the delay target only in its own scripts, so it is put
# into a copy of ours here. With no script named, Yosys's own one runs.
if {$::env(SYNTH_ABC) eq ""} {
  abc -D $delay -constr $constraints {*}$liberty_args {*}$dont_use_args
} else {
  set handle [open $::env(SYNTH_ABC)]
  set script [string map [list {{D}} $delay] [read $handle]]
  close $handle
  set handle [open $out/abc.script w]
  puts -nonewline $handle $script
  close $handle
  abc -script $out/abc.script -constr $constraints {*}$liberty_args {*}$dont_use_args
}

# CLEAN UP
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge
set suffix [flavour_suffix $primary]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$suffix H -locell TIELOx1_ASAP7_75t_$suffix L
insbuf -buf BUFx2_ASAP7_75t_$suffix A Y
check -assert -mapped

# OUTPUT
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
