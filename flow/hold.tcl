# Hold repair at the fast corner, with the slow corner loaded for its setup slack
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# The slow corner is loaded too, so that hold repair keeps its setup slack.
define_corners fast slow
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $flow_dir/hold
file mkdir $reports

estimate_parasitics -placement
report_worst_slack -min > $reports/before_repair.rpt
report_tns -min >> $reports/before_repair.rpt

# Scan enable is left free, so that the shift paths into the scan inputs are padded too. The memories ask for
# 50 ps of hold on every input, and the margin covers the change from placement estimates to routed wires.
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin 15 -max_utilization 70
set_case_analysis 0 [get_ports scan_enable]
detailed_placement
check_placement -verbose
global_connect
save_stage hold

estimate_parasitics -placement
report_worst_slack -min > $reports/summary.rpt
report_worst_slack -max >> $reports/summary.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
puts [exec cat $reports/summary.rpt]
