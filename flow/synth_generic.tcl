# Generic synthesis of the RTL, flat and optimized, before mapping: shared by the flow and the power analysis
set top $::env(DESIGN_TOP)
set cell_libs $::env(SLOW_LIBS)
set macro_libs $::env(MACRO_LIBS)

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

# A synchronous reset that overrides an enable becomes part of the enable, so that the register keeps one enable
# with the rest of its group.
proc fold_reset_enables {} {
  techmap -map [file join $::synth_flow_dir srst_enable_map.v] {t:$_SDFFE_*} {t:$_SDFFCE_*}
  simplemap
  opt_expr
  opt_merge
  opt_clean
}
