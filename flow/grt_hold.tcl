# Hold repair at the fast corner on global-route parasitics, after the last setup repair, one mode a session
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

set mode $::env(HOLD_MODE)
set input [expr {$mode eq "func" ? "grt" : "grt_hold_func"}]
set output [expr {$mode eq "func" ? "grt_hold_func" : "grt_hold"}]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $flow_dir/$input.odb
set ::clock_tree_built 1
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $flow_dir/$output
file mkdir $reports

# In shift, scan enable is left free, so that the clock gates pass the test clock and the scan-input paths behind
# them are timed too.
if {$mode eq "func"} {
  read_constraints
} else {
  read_constraints $::env(SDC_SHIFT)
  unset_case_analysis [get_ports scan_enable]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/congestion_before.rpt
estimate_parasitics -global_routing
report_worst_slack -min > $reports/before_repair.rpt
report_tns -min >> $reports/before_repair.rpt

# The margin covers the change from global-route estimates to extracted wires, so that the routed ECO has little left.
repair_timing -hold -hold_margin 10 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/congestion.rpt -verbose
global_connect
save_stage $output

estimate_parasitics -global_routing
report_worst_slack -min > $reports/summary.rpt
report_tns -min >> $reports/summary.rpt
report_worst_slack -max >> $reports/summary.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts [exec cat $reports/summary.rpt]
