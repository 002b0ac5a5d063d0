# Clock slew repair on the routed database of the designed tree: each input pin of a clock net that its extracted
# wire leaves over 55 ps at SS gets a repeater halfway from the driver, or, behind a tap, a second tap of its own,
# and the changed nets are routed again. The clock-balance stage that follows reads the new arrivals on extracted
# wires.
#
# The tree stage plans the top wires short enough for 60 ps, but a wire can route much longer than planned: in run
# 13 a quarter-rate level-2 net with 83 um of planned wire routed as 150 um round a macro and read 62.7 ps at its far
# end, and a larger driver only took it to 61.6 ps (the wire's own delay sets it). 55 ps leaves room for the new
# route of the changed nets.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance_procs.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
set_thread_count 8

set reports $flow_dir/clock_repair
file mkdir $reports
load_stage route
set block [ord::get_db_block]
set db [ord::get_db]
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

# Tree buffers stay 1.5 um clear of the macros, as on the tree stage.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - 1500}] [expr {[$box yMin] - 1500}] \
      [expr {[$box xMax] + 1500}] [expr {[$box yMax] + 1500}]]
  }
}

proc clear_point {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      # the nearest side of the keep-out
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] move x y
    }
  }
  return [list $x $y]
}

set log {}
set index 0
set repeaters {}
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set over {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [set slew [get_property [sta_pin $iterm] slew_max_rise]] ne "" && $slew > 55.0} {
      lappend over [list $iterm $slew]
    }
  }
  if {![llength $over]} {
    continue
  }

  # split tap
  # A repeater in series behind a tap adds a buffer's delay to the local trees that are already the tap's latest:
  # in run 22 three of them behind clktap_clk_quarter_14 left its far local trees at up to 407.4 ps against the
  # quarter window's 400. A tap's over-slew pins therefore move to a second tap of the same size, fed from the tap's
  # own input net and placed at their centre, so that they keep the tap's depth with a shorter wire.
  set tap [$driver getInst]
  if {[string match clktap_* [$tap getName]]} {
    set sx 0.0
    set sy 0.0
    foreach entry $over {
      lassign [[lindex $entry 0] getAvgXY] found lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    lassign [clear_point [expr {$sx / [llength $over]}] [expr {$sy / [llength $over]}]] x y
    set name [$tap getName]_split
    set split [odb::dbInst_create $block [$tap getMaster] $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $output setNonDefaultRule [$net getNonDefaultRule]
    }
    [$split findITerm A] connect [[$tap findITerm A] getNet]
    [$split findITerm Y] connect $output
    foreach entry $over {
      lassign $entry iterm slew
      $iterm disconnect
      $iterm connect $output
      lappend log [format "%-40s driver %-28s pin %-32s %5.1f ps: %s at (%.1f, %.1f) um" [$net getName] \
        [$tap getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slew $name \
        [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}]]
    }
    $split setLocation [expr {int($x)}] [expr {int($y)}]
    $split setPlacementStatus PLACED
    lappend repeaters $split
    lappend split_nets [$net getName]
    continue
  }

  lassign [$driver getAvgXY] found dx dy
  foreach entry $over {
    lassign $entry iterm slew
    lassign [$iterm getAvgXY] found lx ly
    lassign [clear_point [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] x y
    set name clkfix_$index
    incr index
    set repeater [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $output setNonDefaultRule [$net getNonDefaultRule]
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    lappend log [format "%-40s driver %-28s pin %-32s %5.1f ps: %s at (%.1f, %.1f) um" [$net getName] \
      [[$driver getInst] getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slew $name \
      [expr {$x / [$block getDbUnitsPerMicron]}] [expr {$y / [$block getDbUnitsPerMicron]}]]
  }
}
set file [open $reports/repeaters.rpt w]
puts $file [join $log "\n"]
close $file
puts "clock pins over 55 ps at SS: [llength $log]"
puts [join $log "\n"]

# Only the new repeaters move in the legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repeaters} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changed nets: those of the repeaters and of any cell that the legalization moved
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
# A split tap's old net keeps the wires to the pins that left it.
foreach name $split_nets {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"

global_route -end_incremental -allow_congestion
if {[dict size $touched]} {
  detailed_route_retrying $reports
}
global_connect
save_stage clock_repair
