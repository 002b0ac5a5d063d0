# ECO on the routed database with extracted parasitics, one session a step: setup at the slow corner, then hold at
# the fast corner in each mode; the last session routes again if any of them changed a net
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

set mode $::env(ECO_MODE)
set input [dict get {setup route func eco_setup shift eco_func} $mode]
set output [dict get {setup eco_setup func eco_func shift eco} $mode]
set corner_libs [expr {$mode eq "setup" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $flow_dir/$input.odb
set block [ord::get_db_block]
set reports $flow_dir/$output
file mkdir $reports

# Nets that an earlier session changed have no wires yet and are timed without parasitics, which makes their hold
# slack smaller, not larger.
set_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_constraints $::env(SDC_SHIFT)
  unset_case_analysis [get_ports scan_enable]
} else {
  read_constraints
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
report_worst_slack -max > $reports/before.rpt
report_tns -max >> $reports/before.rpt
report_worst_slack -min >> $reports/before.rpt
report_tns -min >> $reports/before.rpt
puts [exec cat $reports/before.rpt]

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

if {$mode eq "setup"} {
  repair_timing -setup -setup_margin 0 -max_utilization 75
} else {
  repair_timing -hold -hold_margin 5 -max_utilization 75
}
detailed_placement

# changes
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr cells_changed
  }
}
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
set file [open $reports/changes.rpt w]
puts $file "cells added, resized or moved: $cells_changed"
puts $file "nets that gained or lost a pin: $changed"
incr changed $cells_changed
puts $file "changes: $changed"
close $file
puts [exec cat $reports/changes.rpt]
report_worst_slack -max > $reports/after.rpt
report_worst_slack -min >> $reports/after.rpt

# routing
# The detailed router crashed (segmentation fault) on a database that kept the wires of the untouched nets, both
# after an incremental global route (which also lost segments of untouched nets, GRT-0304) and after a full one.
# So when any session changed a net, every signal wire is taken up and the whole design is routed again from a
# new global route.
if {$mode eq "shift"} {
  set changed_total $changed
  foreach step {eco_setup eco_func} {
    set file [open $flow_dir/$step/changes.rpt r]
    regexp {changes: (\d+)} [read $file] -> step_changed
    close $file
    incr changed_total $step_changed
  }
  puts "ECO: $changed_total changes in the three sessions"
  if {$changed_total} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M4 0.15
    set_global_routing_layer_adjustment M6 0.15
    global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/congestion.rpt -verbose
    detailed_route -or_seed 42 -output_drc $reports/drc.rpt -drc_report_iter_step 10 -verbose 1
  }
}
global_connect
save_stage $output
