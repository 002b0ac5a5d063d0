# ECO on the routed database with extracted parasitics: hold at the fast corner in each mode, each buffer bounded by
# the slow corner's setup slack, then an incremental route of the changed nets
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
set_thread_count 8

set mode $::env(ECO_MODE)
set input [dict get [list func [dict get {builder route designed clock_balance} $::env(CLOCK_TREE)] shift eco_func] $mode]
set output [dict get {func eco_func shift eco} $mode]
set reports $flow_dir/$output
file mkdir $reports

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# The functional session loads the slow corner too, for the setup slack of each endpoint that it pads; the shift
# session reads those figures from the functional one.
if {$mode eq "func"} {
  define_corners fast slow
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
} else {
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
read_db $flow_dir/$input.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# parasitics
# The extractor reaches the timer only through a SPEF file (runs 06 and 07 repaired on timing without any wire
# parasitics, where setup read +67 ps on a database that extracted gives -97 ps), and it rewrites the wires that it
# reads, so flow/extract.tcl writes the file in a session of its own. Resizer repair cannot run on these parasitics
# (it needs global routes of every net it touches), so this ECO adds hold buffers of its own and the timer gives the
# few new nets no wire.
# Each corner needs its own read: a single read_spef annotated the fast corner alone and left the slow one without
# wires (setup -149.4 ps against -105.7 ps on run 06's routed database).
if {$mode eq "func"} {
  read_spef -corner fast $::env(SPEF)
  read_spef -corner slow $::env(SPEF)
} else {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_constraints $::env(SDC_SHIFT)
  unset_case_analysis [get_ports scan_enable]
} else {
  read_constraints
}

proc report_slack {file} {
  set out [open $file w]
  puts $out "worst setup slack (ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $out "setup TNS (ps): [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $out "worst hold slack (ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $out "hold TNS (ps): [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
  close $out
  puts [exec cat $file]
}
report_slack $reports/before.rpt

# The designed trees keep their upper levels on M5 to M7.
set clock_layers [dict get {builder M4-M7 designed M5-M7} $::env(CLOCK_TREE)]
set_routing_layers -signal M2-M7 -clock $clock_layers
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

proc next_size {master} {
  if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(L|SL)$} $master -> kind drive vt] || ![dict exists $::families ${kind}_$vt]} {
    return ""
  }
  foreach size [lsort -integer -index 0 [dict get $::families ${kind}_$vt]] {
    if {[lindex $size 0] > $drive} {
      return [lindex $size 1]
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# slew and load
# Slews that global routing did not show are left after detailed routing: run 07 had 197 pins over the 320 ps limit
# at the slow corner, most of them the grid30 read selects driving 40 fF of routed wire from a single-strength gate.
# Each driver of a violation is swapped for the next drive strength of its kind, in two passes. Data pins are held to
# 300 ps here, since the incremental route moved one pin of run 09 from under 320 ps to 329 ps. Clock pins keep the
# 60 ps of the constraints, which the slow corner reads about 8% above the typical one that sign-off judges, and a
# clock driver is sized like any other.
if {$mode eq "func"} {
  set families {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.+)x(\d+)f?_ASAP7_75t_(L|SL)$} $name -> kind drive vt] && ![string match *xp* $name]} {
        dict lappend families ${kind}_$vt [list $drive $name]
      }
    }
  }
  set log [open $reports/drivers.rpt w]
  set resized 0

  # The timer reports no violation of the constraints' clock-path limit, so the clock pins are read one by one: a
  # clock net with a register, gate or memory clock pin over 60 ps at the slow corner gets its driver one size up, in
  # two passes. The trunk's nets are left alone, since a new size there moves a whole subtree.
  foreach pass {1 2} {
    set drivers {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set worst 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
          set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
      }
      if {$worst > 60} {
        dict set drivers [[$driver getInst] getName] [list [$driver getInst] $worst]
      }
    }
    dict for {name entry} $drivers {
      lassign $entry inst worst
      set master [[$inst getMaster] getName]
      set next [next_size $master]
      if {$next eq ""} {
        puts $log [format "clock pass %d %s (%s): %.1f ps, no larger size" $pass $name $master $worst]
        continue
      }
      replace_cell [get_cells $name] $next
      puts $log [format "clock pass %d %s: %.1f ps, %s to %s" $pass $name $worst $master $next]
      incr resized
    }
  }

  set_max_transition 300 [current_design]
  foreach pass {1 2} {
    report_check_types -max_slew -max_capacitance -violators > $reports/electrical_$pass.rpt
    set file [open $reports/electrical_$pass.rpt r]
    set drivers {}
    foreach line [split [read $file] "\n"] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $pin] == 1} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] in {SIGNAL CLOCK}} {
          dict set drivers [get_full_name [get_cells -of_objects $pin]] [list $inst [get_cells -of_objects $pin]]
        }
      }
    }
    close $file
    dict for {name driver} $drivers {
      lassign $driver inst cell
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(L|SL)$} $master -> kind drive vt] || ![dict exists $families ${kind}_$vt]} {
        puts $log "pass $pass $name ($master): no larger size"
        continue
      }
      set next ""
      foreach size [lsort -integer -index 0 [dict get $families ${kind}_$vt]] {
        if {[lindex $size 0] > $drive} {
          set next [lindex $size 1]
          break
        }
      }
      if {$next eq ""} {
        puts $log "pass $pass $name ($master): no larger size"
        continue
      }
      replace_cell $cell $next
      puts $log "pass $pass $name: $master to $next"
      incr resized
    }
  }

  # Where the largest size is not enough, a buffer halfway along the wire drives the loads that still miss.
  report_check_types -max_slew -violators > $reports/electrical_3.rpt
  set file [open $reports/electrical_3.rpt r]
  set loads {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
          dict lappend loads [get_full_name $net] $pin
        }
      }
    }
  }
  close $file
  set split 0
  dict for {name pins} $loads {
    set net [get_nets -of_objects [lindex $pins 0]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set x [expr {($x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name eco_slew_$split -net_name eco_slew_net_$split
    puts $log [format "split %s: %d loads behind a buffer at (%.1f, %.1f)" $name [llength $pins] $x $y]
    incr split
  }
  close $log
  report_check_types -max_slew -max_capacitance -violators > $reports/electrical_after.rpt
  puts "drivers resized: $resized, nets split: $split"
}

# setup by threshold voltage
# Every LVT cell on a path short of the 10 ps margin at the slow corner takes its SLVT twin, up to four rounds, since
# the swaps bring other paths up. The twins have the same footprint and pins, so the swapped cells keep their place
# and their wires. SLVT stays under 25% of the cells, below the 28% allowed.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL)$} $master {} base
  return $base
}
if {$mode eq "func"} {
  set setup_margin 10
  set log [open $reports/setup_vt.rpt w]
  set cell_count [llength [$block getInsts]]
  set slvt_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
  set swapped 0
  for {set round 0} {$round < 4} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst >= $setup_margin} {
      break
    }
    report_checks -path_delay max -scenes [get_scenes slow] -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$setup_margin * 1e-12}] -digits 1 > $reports/setup_paths.rpt
    set file [open $reports/setup_paths.rpt r]
    set cells {}
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s+[-\d.]+\s+[-\d.]+ [\^v] (\S+)/\S+ \((\S+)_ASAP7_75t_L\)$} $line -> cell base]
          && ![regexp {^(ICG|fakeram)} $base] && ![string match clkbuf* $cell]} {
        dict set cells $cell ${base}_ASAP7_75t_SL
      }
    }
    close $file
    set count 0
    dict for {name master} $cells {
      if {$slvt_count >= 0.25 * $cell_count} {
        puts $log "round $round: SLVT at 25% of the cells, no more swaps"
        break
      }
      set cell [get_cells -quiet $name]
      if {[llength $cell] == 1} {
        replace_cell $cell $master
        incr count
        incr slvt_count
      }
    }
    incr swapped $count
    puts $log [format "round %d: worst slack %.1f ps, %d cells on paths under %d ps, %d swapped to SLVT, worst now %.1f ps" \
      $round $worst [dict size $cells] $setup_margin $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$count == 0} {
      break
    }
  }
  puts $log [format "SLVT: %d of %d cells (%.1f%%)" $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
  close $log
  file delete $reports/setup_paths.rpt
  puts [exec cat $reports/setup_vt.rpt]
}

# setup by sizing
# Until the worst setup slack at the slow corner reaches 10 ps, the worst path gets its slowest gate one size up,
# a hundred times at most. A swap is kept if it raises the worst slack, or keeps it and lowers the total negative slack;
# any other is taken back. The margin covers the change when the ECO's nets are routed: without it, a trial on
# run 08's routed database stopped at +0.3 ps and routed to +0.7 ps. The nets keep their extracted wires, so each
# step is timed as routed.
if {$mode eq "func"} {
  set log [open $reports/setup_sizing.rpt w]
  set tried {}
  set sized 0
  for {set round 0} {$round < 100} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    if {$worst >= $setup_margin} {
      break
    }
    report_checks -path_delay max -group_path_count 1 -digits 1 > $reports/setup_path.rpt
    set file [open $reports/setup_path.rpt r]
    set best ""
    set best_delay 0
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s+([-\d.]+)\s+[-\d.]+ [\^v] (\S+)/(\S+) \((\S+)\)$} $line -> delay cell port master]
          && $delay > $best_delay && ![regexp {^(ICG|DFF|SDF|fakeram)} $master] && ![string match clkbuf* $cell]
          && [next_size $master] ne "" && ![dict exists $tried $cell]} {
        set best $cell
        set best_delay $delay
        set best_master $master
      }
    }
    close $file
    if {$best eq ""} {
      puts $log [format "round %d: worst %.1f ps, nothing left to size on the worst path" $round $worst]
      break
    }
    dict set tried $best 1
    set cell [get_cells -quiet $best]
    if {[llength $cell] != 1} {
      continue
    }
    replace_cell $cell [next_size $best_master]
    set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    if {$after < $worst - 0.05 || ($after < $worst + 0.05 && $total_after < $total + 0.5)} {
      replace_cell $cell $best_master
      puts $log [format "round %d: %s %s up left the worst slack at %.1f ps (now %.1f), taken back" $round $best \
        $best_master $worst $after]
    } else {
      incr sized
      puts $log [format "round %d: %s %s to %s, worst slack %.1f to %.1f ps, TNS %.1f to %.1f ps" $round $best \
        $best_master [next_size $best_master] $worst $after $total $total_after]
    }
  }
  close $log
  file delete $reports/setup_path.rpt
  puts "setup sizing: $sized gates"
}

# setup by clock roots
# On the designed tree a register's clock passes one gate or free-branch buffer, and perhaps a delay buffer in front of
# it, whose sizes move every register behind them by a few ps. While setup misses after the sizing, those of the
# capture register take the next smaller size (a later capture) and those of the launch register the next larger one
# (an earlier launch), each kept only if the worst slack rises, until the sizing's margin is reached. Hold is repaired after this, and the clock-tree check reads the moved arrivals on the final
# database.
if {$mode eq "func" && $::env(CLOCK_TREE) eq "designed"} {
  source [file join [file dirname [info script]] clock_balance_procs.tcl]
  proc resize_clock_cell {cell direction} {
    if {![string match clkbal_* [$cell getName]]} {
      return [resize_root $cell $direction]
    }
    set sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
      BUFx12f_ASAP7_75t_SL}
    set next [expr {[lsearch $sizes [[$cell getMaster] getName]] + $direction}]
    if {$next < 0 || $next >= [llength $sizes] || [lsearch $sizes [[$cell getMaster] getName]] < 0} {
      return 0
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
    return 1
  }
  proc register_root {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkfree_|clkmem_)} [$inst getName]]} {
        return $inst
      }
      if {![is_clock_buffer $inst]} {
        return ""
      }
      set iterm [$inst findITerm A]
    }
  }
  set log [open $reports/setup_roots.rpt w]
  set tried {}
  for {set round 0} {$round < 20} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst >= $setup_margin} {
      break
    }
    set path [[lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] path]
    set moves {}
    set capture [get_pins -quiet -of_objects [get_cells -of_objects [$path pin]] -filter "name == CLK"]
    set launch [get_pins -quiet -of_objects [get_cells -of_objects [[$path start_path] pin]] -filter "name == CLK"]
    foreach pin [list $capture $launch] direction {-1 1} {
      if {[llength $pin] != 1 || [set root [register_root $pin]] eq ""} {
        continue
      }
      foreach cell [list [delay_in_front $root] $root] {
        if {$cell ne "" && ![dict exists $tried [$cell getName]]} {
          lappend moves [list $cell $direction]
        }
      }
    }
    if {![llength $moves]} {
      puts $log [format "round %d: worst %.1f ps, no clock root left to move" $round $worst]
      break
    }
    foreach move $moves {
      lassign $move root direction
      dict set tried [$root getName] 1
      set master [[$root getMaster] getName]
      if {![resize_clock_cell $root $direction]} {
        continue
      }
      set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$after <= $worst + 0.05} {
        $root swapMaster [[ord::get_db] findMaster $master]
        puts $log [format "round %d: %s %s left the worst slack at %.1f ps (now %.1f), taken back" $round \
          [$root getName] $master $worst $after]
      } else {
        puts $log [format "round %d: %s %s to %s, worst slack %.1f to %.1f ps" $round [$root getName] $master \
          [[$root getMaster] getName] $worst $after]
        set worst $after
      }
    }
  }
  close $log
  puts [exec cat $reports/setup_roots.rpt]
}

# setup slack of the endpoints at the slow corner
# A hold buffer adds about 12 ps at the fast corner and 30 ps at the slow one. Each endpoint gets at most as many as
# its slow-corner setup slack, less 10 ps, allows.
set hold_margin 15
set fast_step 12
set slow_step 30
set setup_file $flow_dir/eco_func/setup_slack.txt
set setup_slack {}
if {$mode eq "func"} {
  set out [open $setup_file w]
  foreach path [find_timing_paths -path_delay max -scenes [get_scenes slow] -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0.3e-9] {
    set name [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    dict set setup_slack $name $slack
    puts $out [list $name $slack]
  }
  close $out
} else {
  set file [open $setup_file r]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set setup_slack {*}$line
  }
  close $file
}

# hold buffers
# Each endpoint short of the margin at either corner gets a chain of buffers in front of its pin, so that no other
# load of the net is delayed. Two passes, since a buffer can change the slack of its neighbours.
set log [open $reports/hold_buffers.rpt w]
set added 0
set limited 0
foreach pass {1 2} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [expr {$hold_margin * 1e-12}]] {
    set name [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
      dict set worst $name [list [$path pin] $slack]
    }
  }
  set fixes {}
  dict for {name entry} $worst {
    lassign $entry pin slack
    if {[llength [get_ports -quiet $name]]} {
      puts $log [format "pass %d %s: hold %.1f ps at a port, left to the port budget" $pass $name $slack]
      continue
    }
    set count [expr {int(ceil(($hold_margin - $slack) / double($fast_step)))}]
    set room [expr {[dict exists $setup_slack $name] ? [dict get $setup_slack $name] - 10 : 300}]
    set most [expr {max(0, int(floor($room / double($slow_step))))}]
    if {$count > $most} {
      puts $log [format "pass %d %s: hold %.1f ps needs %d buffers, setup %.1f ps allows %d" $pass $name $slack $count \
        [expr {$room + 10}] $most]
      set count $most
      incr limited
    }
    if {$count > 0} {
      lappend fixes [list $pin $count $slack]
    }
  }
  foreach fix $fixes {
    lassign $fix pin count slack
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_hold_${mode}_$added -net_name eco_hold_${mode}_net_$added
      incr added
    }
    puts $log [format "pass %d %s: hold %.1f ps, %d buffers" $pass [get_full_name $pin] $slack $count]
  }
}
close $log
puts "hold buffers: $added, $limited endpoints limited by setup"

# Cells that the ECO left alone, or only swapped to their twin of the other threshold voltage, are locked while the
# new ones are legalised, so that no routed net loses its pins. A resized tree cell, which the clock stages fixed
# in place (FIRM), is freed for this legalisation and fixed again after it: in run 25 the split tap
# clktap_clk_quarter_4_split went from BUFx16f to BUFx24 here, stayed where it stood, and overlapped the register
# beside it, which stopped the final stage's placement check.
set locked {}
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  set same [expr {[footprint [lindex [dict get $cells_before $name] 0]] eq [footprint [[$inst getMaster] getName]]}]
  if {$same && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$same && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
}
puts "legalisation: [llength $freed] resized tree cells freed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}

# changes
set touched {}
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    set changed 1
  } else {
    lassign [dict get $cells_before $name] master x y
    set changed [expr {[footprint $master] ne [footprint [[$inst getMaster] getName]] || [list $x $y] ne [$inst getLocation]}]
  }
  if {$changed} {
    incr cells_changed
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        dict set touched [[$iterm getNet] getName] 1
      }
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
set file [open $reports/changes.rpt w]
puts $file "hold buffers added: $added"
puts $file "endpoints limited by setup: $limited"
puts $file "cells added or moved: $cells_changed"
puts $file "nets routed again: [dict size $touched]"
close $file
puts [exec cat $reports/changes.rpt]
report_slack $reports/after.rpt

# routing
# Only the changed nets lose their wires. The untouched wires are the router's own, since the extractor ran in a
# session of its own; the detailed router crashed in runs 04 and 07 on wires that an extraction had rewritten.
global_route -end_incremental -allow_congestion
detailed_route_retrying $reports
global_connect
save_stage $output
