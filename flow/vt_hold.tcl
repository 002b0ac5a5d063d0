# Hold at the fast corner alone for the threshold-voltage stage, one mode a session
source [file join [file dirname [info script]] common.tcl]

set mode $::env(VT_HOLD_MODE)
set reports $flow_dir/vt_swap
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VT_DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# In shift, scan enable is left free as in the hold repairs, so that the clock gates pass the test clock and the
# scan paths behind them are timed too.
if {$mode eq "func"} {
  read_constraints
} else {
  read_constraints $::env(SDC_SHIFT)
  unset_case_analysis [get_ports scan_enable]
}

# worst hold, then the worst hold through each cell of the round
set out [open $reports/hold_$mode.txt w]
puts $out [format "worst %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set file [open $reports/hold_cells.txt r]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set worst INF
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  puts $out [list $name $worst]
}
close $file
close $out
