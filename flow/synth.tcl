# Synthesis at the slow corner, LVT first, SLVT where timing needs it
yosys -import
# relative, since the map file's path enters the names of the cells that it makes
set synth_flow_dir [file dirname [info script]]

set out $::env(FLOW_DIR)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source [file join $synth_flow_dir synth_generic.tcl]

# clock gating
# Each group of at least CLOCK_GATE_MIN registers on a root clock that shares an enable gets a clock gate in place
# of its hold multiplexers. Registers already behind a gate of the RTL, and the clock, reset and synchronizer units
# (the divider, the clock multiplexers' selects and every synchronizer stage), keep their multiplexers. The gate's
# SE pin is tied low here and joins scan_enable at the scan stage.
# The APB registers are left out: at 100 MHz their groups saved 0.08 mW in the first gated build, where the tree
# builder, which makes the APB tree, gave the gated nets no buffers and 226 clock-tree pins read up to 240 ps of
# slew at SS after clock repair (runs/20_power.rst).
yosys {select -set roots w:clk_fast w:clk_half w:clk_quarter}
yosys {select -set all_flops t:$_*DFF*}
yosys {select -set root_flops @roots %co1:+[C] @all_flops %i}
yosys {select -set excluded a:src=*clock_reset.sv* a:src=*cdc_sync.sv* a:src=*reset_sync.sv* %u}
yosys {select -set kept @all_flops @root_flops %d @excluded %u}
yosys {dffunmap -ce-only @kept}
fold_reset_enables
# The registers with their enables, before gating. Writing sorts the design, and the mapping below follows that order.
write_verilog $out/synth_enables.v
clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)
tee -o $out/synth_gates.rpt select -list t:ICGx2_ASAP7_75t_L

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
