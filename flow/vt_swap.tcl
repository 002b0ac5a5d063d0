# Last setup repair and threshold-voltage recovery on the routed database
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

set reports $flow_dir/vt_swap
file mkdir $reports
set hold_script [file join [file dirname [info script]] vt_hold.tcl]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# The slow corner is loaded alone. With the fast one beside it, each divided clock took the slow latency up to its
# divider at both corners, and Release 2.0 read -10.8 ps here where the final timing read -1.6 ps.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $flow_dir/eco.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The ECO stage times its changes before they are legalized and routed, and the incremental route took 8 to 10 ps
# from the worst paths of runs 16 and 18. This stage reads the routed result with extracted parasitics. ASAP7 has
# one set of extraction rules, so one SPEF serves both corners. A twin has the footprint, pins and place of its
# cell, so no wire changes and the parasitics stay valid after a swap.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints

# Cells are named as the database names them, with its escapes, which the timer's names lack.
proc db_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}

proc pin_cell {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  return [[[sta::sta_to_db_pin $pin] getInst] getName]
}

# cells that keep their masters
# Every cell with a clock at one of its pins stays: clock buffers, clock gates, the clock muxes, registers and
# memories. The divider's inverters and next-state logic carry no clock in the timer, so they are found from the
# divided clocks' source pins.
set fixed {}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]]} {
    dict set fixed [db_name [get_cells -of_objects $pin]] clock
  }
}
foreach clock [get_clocks *] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach cell [get_fanin -to $source -flat -only_cells] {
      dict set fixed [db_name $cell] divider
    }
    foreach register [get_fanin -to $source -flat -only_cells -startpoints_only] {
      foreach cell [get_fanin -to [get_pins -of_objects $register -filter "direction == input"] -flat -only_cells] {
        dict set fixed [db_name $cell] divider
      }
    }
  }
}
set gate_masters {}
foreach lib $::env(SLOW_LIBS) {
  set cell ""
  foreach line [split [exec grep -E {^\s*(cell\s*\(|clock_gating_integrated_cell)} $lib] "\n"] {
    if {![regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      dict set gate_masters $cell 1
    }
  }
}
if {![dict size $gate_masters]} {
  error "no integrated clock gate in the Liberty views"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [dict exists $gate_masters [$master getName]]} {
    dict set fixed [$inst getName] register
  }
}
set kinds {}
dict for {name kind} $fixed {
  dict incr kinds $kind
}
puts "cells that keep their masters: $kinds"

proc setup_slack {name} {
  set worst INF
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {cells vt} {
  dict for {name base} $cells {
    replace_cell [sta::find_instance $name] ${base}_ASAP7_75t_$vt
  }
}

# Hold is judged at the fast corner alone on the saved database, one session for each mode, the two side by side.
# Each session lists the hold slack through every cell of the round.
proc check_hold {database cells} {
  set file [open $::reports/hold_cells.txt w]
  puts $file [join $cells "\n"]
  close $file
  set sessions {}
  foreach mode {func shift} {
    file delete $::reports/hold_$mode.txt
    set ::env(VT_HOLD_MODE) $mode
    set ::env(VT_DATABASE) $database
    lappend sessions [open |[list openroad -no_init -no_splash -exit $::hold_script > $::reports/hold_$mode.log 2>@1] w]
  }
  set failed {}
  foreach mode {func shift} session $sessions {
    if {[catch {close $session}]} {
      lappend failed $::reports/hold_$mode.log
    }
  }
  if {[llength $failed]} {
    error "hold session failed, see [join $failed { and }]"
  }
  set result {}
  foreach mode {func shift} {
    set file [open $::reports/hold_$mode.txt r]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    dict set result $mode [lindex $lines 0 1]
    dict set result ${mode}_cells [join [lrange $lines 1 end]]
  }
  return $result
}

# Cells of the round whose hold slack in a failing mode is under that mode's limit, empty if the round passes
proc hold_misses {result} {
  set misses {}
  foreach mode {func shift} {
    set limit [dict get $::hold_limit $mode]
    if {[dict get $result $mode] >= $limit} {
      continue
    }
    dict set misses $mode {}
    foreach {name slack} [dict get $result ${mode}_cells] {
      if {$slack ne "INF" && $slack < $limit} {
        dict lappend misses $mode $name
      }
    }
  }
  return $misses
}

proc endpoints_below {slack} {
  return [llength [find_timing_paths -path_delay max -slack_max $slack -group_path_count 100000 -endpoint_path_count 1]]
}

proc figures {label hold} {
  set slvt 0
  foreach inst [$::block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [format "%-22s %9.1f %9.1f %7d %7d %9.2f %9.2f %7d %9.4f" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [endpoints_below $::margin] [endpoints_below $::recovery_margin] [dict get $hold func] [dict get $hold shift] \
    $slvt [expr {[lindex [sta::design_power [sta::cmd_scene]] 2] * 1e3}]]
}

# A round that takes hold at FF below zero, or below its value before the stage where that is negative already, is
# taken back. Registers keep their masters, since a faster register would shorten the scan shift paths.
set margin 10
set recovery_margin 25
set hold_before [check_hold $flow_dir/eco.odb {}]
set hold_limit {}
foreach mode {func shift} {
  dict set hold_limit $mode [expr {min(0.0, [dict get $hold_before $mode])}]
}
set hold_now $hold_before
set summary [list [figures "before" $hold_before]]

# setup swaps
# LVT gates on the paths short of the margin take their SLVT twins. A gate whose swap cost hold is kept out of
# the later rounds.
set log [open $reports/swaps.rpt w]
set kept {}
set fast_cells {}
for {set round 0} {$round < 6} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst >= $margin} {
    break
  }
  set cells {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set name [pin_cell $pin]
      if {$name eq "" || [dict exists $fixed $name] || [dict exists $kept $name]
          || [set inst [$block findInst $name]] eq "NULL"} {
        continue
      }
      if {[regexp {^(.+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]
          && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
        dict set cells $name $base
      }
    }
  }
  if {![dict size $cells]} {
    puts $log [format "round %d: worst setup %.1f ps, no gate left to swap" $round $worst]
    break
  }
  swap $cells SL
  write_db $reports/round.odb
  set result [check_hold $reports/round.odb [dict keys $cells]]
  set misses [hold_misses $result]
  if {[dict size $misses]} {
    swap $cells L
    foreach name [concat {*}[dict values $misses]] {
      dict set kept $name 1
    }
    puts $log [format "round %d: %d swaps would leave hold at %.2f ps (func) and %.2f ps (shift) at FF, taken back, %d\
      gates kept" $round [dict size $cells] [dict get $result func] [dict get $result shift] \
      [llength [concat {*}[dict values $misses]]]]
    if {![llength [concat {*}[dict values $misses]]]} {
      break
    }
    continue
  }
  set hold_now $result
  dict for {name base} $cells {
    puts $log "round $round: $name ${base}_ASAP7_75t_L to ${base}_ASAP7_75t_SL"
    dict set fast_cells $name 1
  }
  puts $log [format "round %d: worst setup %.1f ps, %d gates swapped, worst now %.1f ps at SS, hold %.2f ps (func) and\
    %.2f ps (shift) at FF" $round $worst [dict size $cells] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [dict get $result func] [dict get $result shift]]
}
close $log
lappend summary [figures "after setup swaps" $hold_now]

# recovery
# SLVT data gates whose setup slack at SS is above the recovery margin go back to their LVT twins, in rounds of
# falling thresholds. On run 19's ECO database SLVT took 19% off an LVT gate's delay at SS (median of 137 gates, a
# quarter of them under 17%), so the margin leaves room for the loss of about two stages above the floor. The
# floor of each endpoint is the setup margin, or its slack after the swaps where that is lower, so that no path
# falls under the margin that the swaps aim at and none already under it gets worse. Gates that this stage made
# SLVT stay.
set floors {}
foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin_name [get_full_name [$end pin]]
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $floors $pin_name] || $slack < [dict get $floors $pin_name]} {
    dict set floors $pin_name $slack
  }
}
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
# The ECO stage holds data pins to 300 ps at SS, 20 ps under the Liberty limit, so a recovered gate is held to it too.
set slew_limit 300
proc endpoint_floor {end} {
  set pin_name [get_full_name [$end pin]]
  return [expr {[dict exists $::floors $pin_name] ? [dict get $::floors $pin_name] : $::margin}]
}

set log [open $reports/recovery.rpt w]
puts $log [format "margin %d ps, floor %d ps or the slack after the swaps on %d endpoints, slew limit %d ps" \
  $recovery_margin $margin [dict size $floors] $slew_limit]
set round 0
foreach threshold [list 400 200 100 50 $recovery_margin] {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $fixed $name] || [dict exists $kept $name] || [dict exists $fast_cells $name]
        || ![regexp {^(.+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]
        || [$db findMaster ${base}_ASAP7_75t_L] eq "NULL"} {
      continue
    }
    set slack [setup_slack $name]
    if {$slack ne "INF" && $slack > $threshold} {
      dict set cells $name $base
    }
  }
  if {![dict size $cells]} {
    continue
  }
  set tried [dict size $cells]
  swap $cells L

  # Gates that drive a pin over the slew limit go back at once. Each path that falls under the floor then gets back
  # the round's gates with the longest stage delays on it, until the share of those delays that SLVT saves covers
  # the loss, and a path with none of the round's gates on it gets back those in the fanin of its endpoint. The
  # share is taken under the lower quartile, so that a pass rather takes back a gate too many.
  set back {}
  dict for {name base} $cells {
    foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net] {
        set slew [get_property $load slew_max]
        if {$slew ne "INF" && $slew > $slew_limit} {
          dict set back $name $base
        }
      }
    }
  }
  set share 0.15
  for {set pass 0} {$pass < 40} {incr pass} {
    swap $back SL
    set cells [dict remove $cells {*}[dict keys $back]]
    set back {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      set loss [expr {[endpoint_floor $end] - [sta::time_sta_ui [$end slack]]}]
      if {$loss <= 0} {
        continue
      }
      set stages {}
      set previous {"" 0}
      foreach point [get_property $end points] {
        set name [pin_cell [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$name ne "" && $name eq [lindex $previous 0] && [dict exists $cells $name]} {
          lappend stages [list $name [expr {$arrival - [lindex $previous 1]}]]
        }
        set previous [list $name $arrival]
      }
      # The timer carries the worst slew at a pin over all of its arcs, so a gate anywhere in the fanin of the
      # endpoint can slow the path by a fraction of a picosecond. A side load cannot, since LVT inputs load less.
      if {![llength $stages]} {
        foreach cell [get_fanin -to [$end pin] -flat -only_cells] {
          set name [db_name $cell]
          if {[dict exists $cells $name]} {
            dict set back $name [dict get $cells $name]
          }
        }
        continue
      }
      set gain 0.0
      foreach stage $stages {
        if {[dict exists $back [lindex $stage 0]]} {
          set gain [expr {$gain + $share * [lindex $stage 1]}]
        }
      }
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        if {$gain >= $loss} {
          break
        }
        if {![dict exists $back [lindex $stage 0]]} {
          dict set back [lindex $stage 0] [dict get $cells [lindex $stage 0]]
          set gain [expr {$gain + $share * [lindex $stage 1]}]
        }
      }
    }
    if {![dict size $back]} {
      break
    }
  }

  set under 0
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    if {[sta::time_sta_ui [$end slack]] < [endpoint_floor $end]} {
      incr under
    }
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set slew_count [sta::max_slew_violation_count]
  set capacitance_count [sta::max_capacitance_violation_count]
  if {$under || $slew_count > $slew_before || $capacitance_count > $capacitance_before} {
    swap $cells SL
    puts $log [format "round %d (above %d ps): %d gates would leave %d endpoints under their floor, worst setup %.1f\
      ps, %d slew and %d capacitance violations, taken back" $round $threshold [dict size $cells] $under $worst \
      $slew_count $capacitance_count]
    incr round
    continue
  }
  write_db $reports/round.odb
  set result [check_hold $reports/round.odb [dict keys $cells]]
  set misses [hold_misses $result]
  if {[dict size $misses]} {
    swap $cells SL
    foreach name [concat {*}[dict values $misses]] {
      dict set kept $name 1
    }
    puts $log [format "round %d (above %d ps): %d gates would leave hold at %.2f ps (func) and %.2f ps (shift) at\
      FF, taken back" $round $threshold [dict size $cells] [dict get $result func] [dict get $result shift]]
    incr round
    continue
  }
  set hold_now $result
  dict for {name base} $cells {
    puts $log "round $round: $name ${base}_ASAP7_75t_SL to ${base}_ASAP7_75t_L"
  }
  puts $log [format "round %d (above %d ps): %d of %d gates recovered, worst setup %.1f ps at SS, hold %.2f ps\
    (func) and %.2f ps (shift) at FF" $round $threshold [dict size $cells] $tried $worst [dict get $result func] \
    [dict get $result shift]]
  incr round
}
close $log
lappend summary [figures "after recovery" $hold_now]

# Leakage is at SS with the flow's Liberty, an estimate only.
set out [open $reports/summary.rpt w]
puts $out [format "%-22s %9s %9s %7s %7s %9s %9s %7s %9s" "" "setup SS" "TNS SS" "<10 ps" "<25 ps" "hold FF" \
  "hold FF" "SLVT" "leakage"]
puts $out [format "%-22s %9s %9s %7s %7s %9s %9s %7s %9s" "" "(ps)" "(ps)" "ends" "ends" "func (ps)" "shift (ps)" \
  "cells" "SS (mW)"]
puts $out [join $summary "\n"]
close $out
puts [exec cat $reports/summary.rpt]
file delete $reports/round.odb $reports/hold_cells.txt

save_stage vt_swap
