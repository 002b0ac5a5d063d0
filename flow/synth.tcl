# Synthesis at the slow corner, LVT first, SLVT where timing needs it
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(FLOW_DIR)
set cell_libs $::env(SLOW_LIBS)
set macro_libs $::env(MACRO_LIBS)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# libraries
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# design
set slang_args [list --top $top --keep-hierarchy -D SYNTHESIS --ignore-assertions -G HB1_TAPS=$::env(HB1_TAPS)]
foreach macro $::env(MACRO_CELLS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The flatten separator is a slash, so that the flat netlist's names match the SDC's hierarchical paths.
scratchpad -set flatten.separator /
synth -top $top -flatten -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# registers
set dff_args {}
foreach lib $cell_libs {
  if {[string match *_SEQ_LVT_* $lib]} { lappend dff_args -liberty $lib }
}
foreach cell $dont_use {
  lappend dff_args -dont_use $cell
}
dfflibmap {*}$dff_args
opt
setundef -zero

# combinational mapping
# The script maps for delay (dch, map -B) and then sizes against the fast clock's period.
set abc_script $out/abc.script
set script_file [open $abc_script w]
puts $script_file [join {strash dch {map -B 0.9} topo {stime -c} {buffer -c} {upsize -c} {dnsize -c}} "\n"]
close $script_file
set constraint_file [open $out/abc.constr w]
puts $constraint_file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint_file "set_load 3.898"
close $constraint_file
set abc_args [list -script $abc_script -constr $out/abc.constr -D $::env(FAST_PERIOD_PS)]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

# clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_check.rpt check
tee -o $out/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
