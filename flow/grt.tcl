# Global route with timing repair on the routed estimates
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count 8

load_stage_corners cts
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
report_worst_slack -min >> $reports/before_repair.rpt
report_tns >> $reports/before_repair.rpt
puts [exec cat $reports/before_repair.rpt]

# repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin 10 -max_utilization 70
set_case_analysis 0 [get_ports scan_enable]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
global_connect
check_placement -verbose
save_stage grt

# reports
estimate_parasitics -global_routing
check_constraints $reports/check_setup.rpt
report_slack_summary $reports/summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast > $reports/hold.rpt
report_tns > $reports/tns.rpt
