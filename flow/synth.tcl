# Synthesis at the slow corner, LVT first, SLVT where timing needs it
yosys -import
# relative, since the map file's path enters the names of the cells that it makes
set synth_flow_dir [file dirname [info script]]

set out $::env(FLOW_DIR)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

source [file join $synth_flow_dir synth_generic.tcl]

# names of the objects that a selection lists, without the module
proc listing {args} {
  set names {}
  foreach line [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"] {
    lappend names [string range $line [string length "$::top/"] end]
  }
  return $names
}

fold_reset_enables

# nested enables
# A register with an enable behind a clock gate of the RTL moves to the gate's clock, with the gate's enable ANDed
# into its own, so that the gating below gives its group a gate at the level of all the others. A gate behind a gate
# would add a gate's delay to its branch of the designed distribution.
foreach gate [listing t:ICG*] {
  set flops [listing $top/$gate %co1:+\[GCLK\] %co1:+\[C\] t:\$_DFFE_PP_ %i]
  if {![llength $flops]} {
    continue
  }
  set enable [listing $top/$gate %ci1:+\[ENA\] w:* %i]
  set clock [listing $top/$gate %ci1:+\[CLK\] w:* %i]
  if {[llength $enable] != 1 || [llength $clock] != 1} {
    error "clock gate $gate: enable $enable, clock $clock"
  }
  puts "clock gate $gate: [llength $flops] registers with an enable move to $clock, gated by $enable"
  yosys select -set nested $top/$gate %co1:+\[GCLK\] %co1:+\[C\] t:\$_DFFE_PP_ %i
  yosys chtype -set \$__NESTED_DFFE_ @nested
  yosys setattr -set nested_enable 1 @nested
  foreach flop $flops {
    yosys connect -port $flop C "\\$clock"
    yosys connect -port $flop G "\\$enable"
  }
}
set behind [lindex [tee -q -s result.string select -count t:ICG* %co1:+\[GCLK\] %co1:+\[C\] t:\$_DFFE_* %i] 0]
if {$behind != 0} {
  error "$behind registers with an enable are still behind a clock gate of the RTL"
}
yosys techmap -map [file join $synth_flow_dir nested_enable_map.v] t:\$__NESTED_DFFE_
simplemap
opt_expr
opt_merge
opt_clean

# clock gating
# Each group of at least CLOCK_GATE_MIN registers on a root clock that shares an enable gets a clock gate in place
# of its hold multiplexers. The clock, reset and synchronizer units (the divider, the clock multiplexers' selects and
# every synchronizer stage) keep their multiplexers, and so does a register left behind a gate of the RTL. The
# gate's SE pin is tied low here and joins scan_enable at the scan stage.
# The APB registers are left out: at 100 MHz their groups would save about 0.1 mW, and the tree builder, which
# makes the APB tree, gives a gated net no buffers. In the first build with them gated (runs/20_power.rst), 203
# APB clock pins behind the gates read 55 to 110 ps of slew at SS after routing.
yosys {select -set roots w:clk_fast w:clk_half w:clk_quarter}
yosys {select -set all_flops t:$_*DFF*}
yosys {select -set root_flops @roots %co1:+[C] @all_flops %i}
yosys {select -set excluded a:src=*clock_reset.sv* a:src=*cdc_sync.sv* a:src=*reset_sync.sv* %u}
yosys {select -set kept @all_flops @root_flops %d @excluded %u}
yosys {dffunmap -ce-only @kept}
# The registers with their enables, before gating. Writing sorts the design, and the mapping below follows that order.
write_verilog $out/synth_enables.v
clockgate -pos ICGx2_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)
set left [lindex [tee -q -s result.string select -count {a:nested_enable} {t:$_DFFE_*} %i] 0]
if {$left != 0} {
  error "$left registers moved off a gate of the RTL are in groups under CLOCK_GATE_MIN and would go ungated"
}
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
