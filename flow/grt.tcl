# Global route with setup repair at the slow corner on the routed estimates
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

load_stage hold
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set reports $flow_dir/grt
file mkdir $reports

# M8 and M9 carry the power mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/before_repair.rpt
report_tns >> $reports/before_repair.rpt
puts [exec cat $reports/before_repair.rpt]

# repair on global-route parasitics
# The router is run again in full after each repair. Incremental routing around the repair stopped with GRT-0228,
# an edge usage of 65535 on a gcell of the first route. A second round is needed because the new route detours
# some repaired nets over the memory row, where M4 is blocked (a 600 um route for a 72 um span after the first).
foreach round {1 2} {
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
  detailed_placement
  global_route -congestion_report_file $reports/congestion_repaired_$round.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
}
global_connect
check_placement -verbose
save_stage grt

# reports
estimate_parasitics -global_routing
check_constraints $reports/check_setup.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
