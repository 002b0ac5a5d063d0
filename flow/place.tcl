# Placement: global placement, scan stitch, repair, detailed placement and the placed-design checks
source [file join [file dirname [info script]] common.tcl]

load_stage pdn
read_constraints
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $flow_dir/place
file mkdir $reports

# read capture fences
# Each memory's read data reaches the fill, drain and engine capture registers of its group through a select of the
# three macros. Unplaced, those registers spread up to 300 um apart and the read path missed setup, so they and their
# selects are fenced in the band just north of their group's macros, where every memory output drives one short net.
proc capture_fence {name pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set members $inst 1
    }
  }
  set flops [dict size $members]

  # selects: combinational drivers whose every load is already in the fence
  set frontier [dict keys $members]
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set candidate [$driver getInst]
        set master [$candidate getMaster]
        if {[dict exists $members $candidate] || [$master isBlock] || [$master isSequential]} {
          continue
        }
        set inside 1
        foreach load [[$driver getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
            set inside 0
            break
          }
        }
        if {$inside} {
          dict set members $candidate 1
          lappend next $candidate
        }
      }
    }
    set frontier $next
  }

  # band over the group's macros
  set x0 inf
  set x1 -inf
  set y1 -inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $::capture_macros($name) [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set row_height 270
  set band_y0 [expr {(($y1 + 1080 + $row_height - 1) / $row_height) * $row_height}]
  set band_y1 [expr {$band_y0 + 32 * $row_height}]
  set region [odb::dbRegion_create $block capture_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $band_y0 $x1 $band_y1
  set group [odb::dbGroup_create $region capture_$name]
  set area 0
  dict for {inst _} $members {
    $group addInst $inst
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  puts [format "capture fence %s: %d registers, %d selects, %.0f um2 in %.1f x %.2f um (%.0f%%)" $name $flops \
    [expr {[dict size $members] - $flops}] [expr {$area / double($dbu * $dbu)}] [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($band_y1 - $band_y0) / double($dbu)}] [expr {100.0 * $area / (($x1 - $x0) * double($band_y1 - $band_y0))}]]
}

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The placer diverges with fence regions (GPL-0305), so the fenced cells are legalised into their bands after global
# placement. The fences are then taken away, and later legalisation moves those cells only a little.
set capture_macros(30) {^u_grid_bank30\\?/|twiddle30}
set capture_macros(15) {^u_grid_bank15\\?/|twiddle15}
capture_fence 30 {^u_grid_bank30\\?/(fill|drain)_rdata|^u_ifft30\\?/read_word}
capture_fence 15 {^u_grid_bank15\\?/(fill|drain)_rdata|^u_ifft15\\?/read_word}
detailed_placement -max_displacement {300 150}
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# repair and legalisation
# Case analysis holds scan_mode and scan_enable constant, so port buffering and repair would leave their nets, which
# reach every scan flop, unbuffered. We lift it for repair, with a fanout limit, and set it again after.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_enable}]
set_max_fanout 24 [current_design]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage place

# constraints
check_constraints $reports/check_setup.rpt

# macros
# Each macro is fixed inside the core, overlaps no other, and has its lower edge on a row and on the M4 pin tracks.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr illegal
  }
  if {([$box yMin] - [$core yMin]) % 270 || [$box yMin] % 48 || ([$box xMin] - [$core xMin]) % 54} {
    puts "macro $name is off the row, track or site grid"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      puts "macro $name overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal} {
  error "$illegal macro placement faults"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# timing at the slow corner
estimate_parasitics -placement
set summary [open $reports/summary.rpt w]
puts $summary [format "%-12s %12s %12s" clock "setup (ps)" "hold (ps)"]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
  }
  puts $summary [format "%-12s %12s %12s" $name {*}$slacks]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
report_tns > $reports/tns.rpt

# cells and utilisation
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    incr cell_area $area
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilisation %.1f%%" \
  $cells [expr {$cell_area / double($dbu * $dbu)}] [expr {$macro_area / double($dbu * $dbu)}] \
  [expr {$core_area / ($dbu * $dbu)}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# cell density in the gaps of the macro row
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set channels {}
for {set i 0} {$i < [llength $ordered] - 1} {incr i} {
  set left [[lindex $ordered $i] getBBox]
  set right [[lindex $ordered [expr {$i + 1}]] getBBox]
  if {[$right xMin] - [$left xMax] < 4 * $dbu} {
    continue
  }
  set top [expr {min([$left yMax], [$right yMax])}]
  lappend channels [list [[lindex $ordered $i] getName] [[lindex $ordered [expr {$i + 1}]] getName] \
    [$left xMax] [$core yMin] [$right xMin] $top]
}
foreach channel $channels {
  lassign $channel west east x0 y0 x1 y1
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr used [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  puts $summary [format "channel %s | %s: %.1f um wide, cell density %.1f%%" $west $east \
    [expr {($x1 - $x0) / double($dbu)}] [expr {100.0 * $used / (double($x1 - $x0) * ($y1 - $y0))}]]
}

# global route for congestion
# The router's overflow table is in the stage log. Here we count the overflowing gcells that its congestion report
# places in each gap of the macro row, where the pin channels open.
set congestion $reports/congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
write_guides $reports/route.guide
set markers {}
if {[file exists $congestion]} {
  set file [open $congestion r]
  set markers [regexp -all -inline {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} [read $file]]
  close $file
}
puts $summary "global route: [expr {[llength $markers] / 5}] overflowing gcells in all"
foreach channel $channels {
  lassign $channel west east x0 y0 x1 y1
  set inside 0
  foreach {match mx0 my0 mx1 my1} $markers {
    set cx [expr {($mx0 + $mx1) / 2.0 * $dbu}]
    set cy [expr {($my0 + $my1) / 2.0 * $dbu}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1 + 5 * $dbu} {
      incr inside
    }
  }
  puts $summary "global route: $inside overflowing gcells in the channel $west | $east"
}
close $summary
puts [exec cat $reports/summary.rpt]
