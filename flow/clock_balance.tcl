# Clock balance on the routed database: leaf arrivals with extracted parasitics at the slow corner, delay in front of
# early local trees and larger cells in late ones, then an incremental route of the nets that changed
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance_procs.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
source [file join [file dirname [info script]] clock_window.tcl]
set_thread_count 8

set reports $flow_dir/clock_balance
file mkdir $reports
load_stage clock_repair
set block [ord::get_db_block]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route -start_incremental

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# balance
# One round over the taps, against goals 8 ps under each clock's latest local tree and at most 15 ps before the end
# of its window, then four rounds that try moves on each local tree outside its window's range (window_round). The
# new nets have no extracted wire, and the timer reads them as pins only. They are a few microns long beside each
# cell.
unset_timing_derate
report_local_arrivals [local_arrivals] $reports/before.rpt
set goals {}
dict for {clock goal} [clock_goals] {
  dict set goals $clock [expr {min($goal, [lindex [dict get $balance_windows $clock] 1] - 15)}]
}
puts "goals: $goals"
set taps {}
foreach inst [$block getInsts] {
  if {[string match clktap_* [$inst getName]]} {
    lappend taps $inst
  }
}
set log [balance_round $taps tap_latest 21 0 $goals]
foreach round {22 23 24 25} {
  lappend log {*}[window_round $round]
}
read_spef $::env(SPEF)
report_local_arrivals [local_arrivals] $reports/after.rpt
read_constraints
set file [open $reports/changes.rpt w]
puts $file [join $log "\n"]
close $file
puts [exec head -4 $reports/before.rpt]
puts [exec head -4 $reports/after.rpt]
puts "[llength $log] balance moves"

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[regexp {^clk(top|rep|fix|tap|buf)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Every clock-tree cell must face its row, or its supply pins land on the opposite rails.
set row_flipped {}
foreach row [$block getRows] {
  dict set row_flipped [lindex [$row getOrigin] 1] [expr {[$row getOrient] in {MX R180}}]
}
set misfits {}
foreach inst [$block getInsts] {
  if {![regexp {^clk} [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $row_flipped $y] || [dict get $row_flipped $y] != ([$inst getOrient] in {MX R180})} {
    lappend misfits [$inst getName]
  }
}
if {[llength $misfits]} {
  error "[llength $misfits] clock-tree cells off their rows' orientation, for example [lindex $misfits 0]"
}

# changed nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] master x y
    if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental -allow_congestion
detailed_route_retrying $reports
global_connect
save_stage clock_balance
