# ECO on the routed database: hold repair at the fast corner on extracted parasitics, then routing of the
# changed nets only
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $flow_dir/route.odb
set block [ord::get_db_block]
set reports $flow_dir/eco
file mkdir $reports

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
report_worst_slack -min > $reports/before.rpt
report_tns -min >> $reports/before.rpt
puts [exec cat $reports/before.rpt]

# Only the new hold buffers may move in legalisation.
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend existing $inst
  }
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_utilization 75
detailed_placement
foreach inst $existing {
  $inst setPlacementStatus PLACED
}

# The wires of every net that gained or lost a pin are taken up, so that the router lays them again.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: $changed nets to route again"
# The incremental route reports congestion where the hold buffers crowd the memory pin channels, and the detailed
# router is left to clear it.
global_route -end_incremental -allow_congestion
detailed_route -or_seed 42 -output_drc $reports/drc.rpt -verbose 1
global_connect
save_stage eco
