# Timing of one stage's database at one corner and one mode, one corner a session as sign-off reads it:
# STAGE (cts, grt, route, final), CORNER (slow, fast), MODE (func, shift)
source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(MODE)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $flow_dir/$stage.odb
set_parasitics
if {$stage eq "final"} {
  read_spef $flow_dir/final.spef
  set source "extracted"
} elseif {$stage in {grt route}} {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  set source "global-route estimate"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]

set reports $flow_dir/$stage
file mkdir $reports
set name ${mode}_${corner}
set out [open $reports/timing_$name.rpt w]
puts $out "$stage, $mode mode, $corner corner, $source parasitics"
puts $out [format "%-40s %12s %12s %10s %10s" clock "setup (ps)" "hold (ps)" "setup fail" "hold fail"]
foreach clock [get_clocks *] {
  set line [list [get_name $clock]]
  set counts {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -sort_by_slack]
    lappend line [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    lappend counts [llength [find_timing_paths -path_delay $delay -to $clock -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
  }
  puts $out [format "%-40s %12s %12s %10s %10s" {*}$line {*}$counts]
}
puts $out "setup TNS (ps): [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $out "hold TNS (ps): [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $out
report_checks -path_delay max -group_path_count 10 -slack_max 0 -format full_clock_expanded > $reports/setup_$name.rpt
report_checks -path_delay min -group_path_count 10 -slack_max 0 -format full_clock_expanded > $reports/hold_$name.rpt
puts [exec cat $reports/timing_$name.rpt]
