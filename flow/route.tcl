# Detailed route on M1 to M7
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

load_stage grt_hold
set reports $flow_dir/route
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -or_seed 42 \
  -output_drc $reports/drc.rpt -drc_report_iter_step 10 -verbose 1
save_stage route
