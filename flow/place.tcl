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

# read capture registers
# Each memory's read data reaches the fill, drain and engine capture registers of its group through a select of the
# three macros. Left to the placer they spread up to 300 um apart, and the read path missed setup. They are placed
# first, spread evenly over a band just north of their group's macros, and the placer puts the selects and the rest
# around them. Packed into the band with their selects, they crowded the pin-channel mouths (5,078 gcells of
# overflow after five rounds of global routing).
proc place_capture {pattern macro_pattern rows} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $pattern $name] && [[$inst getMaster] isSequential]} {
      set indices [regexp -all -inline {\[(\d+)\\?\]} $name]
      set bit [lindex $indices end]
      set role [expr {[string match *fill* $name] ? 0 : [string match *drain* $name] ? 1 : 2 + [lindex $indices 1]}]
      lappend registers [list $bit $role $inst]
    }
  }
  set registers [lsort -integer -index 0 [lsort -integer -index 1 $registers]]

  # band over the group's macros
  set x0 inf
  set x1 -inf
  set y1 -inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $macro_pattern [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set row_height 270
  set site 54
  set band_y0 [expr {(($y1 + 1080 + $row_height - 1) / $row_height) * $row_height}]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set columns [expr {int(ceil([llength $registers] / double($rows)))}]
  set pitch [expr {(($x1 - $x0) / $columns / $site) * $site}]
  set index 0
  foreach entry $registers {
    set inst [lindex $entry 2]
    set x [expr {$x0 + ($index / $rows) * $pitch}]
    set y [expr {$band_y0 + ($index % $rows) * $row_height}]
    set width [[$inst getMaster] getWidth]
    if {[dict exists $taps $y]} {
      foreach span [dict get $taps $y] {
        lassign $span tap_x0 tap_x1
        if {$x < $tap_x1 && $tap_x0 < $x + $width} {
          set x $tap_x1
        }
      }
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::capture_registers $inst
    incr index
  }
  puts [format "capture registers %s: %d in %d rows from %.2f um, %d columns at %.2f um" $pattern \
    [llength $registers] $rows [expr {$band_y0 / 1000.0}] $columns [expr {$pitch / 1000.0}]]
}
set capture_registers {}
place_capture {^u_grid_bank30\\?/(fill|drain)_rdata|^u_ifft30\\?/read_word} {^u_grid_bank30\\?/|twiddle30} 40
place_capture {^u_grid_bank15\\?/(fill|drain)_rdata|^u_ifft15\\?/read_word} {^u_grid_bank15\\?/|twiddle15} 40

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $capture_registers {
  $inst setPlacementStatus PLACED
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
