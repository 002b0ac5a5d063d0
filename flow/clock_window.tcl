# Window balance of the designed tree's local trees on the routed database, read by the clock-balance stage after
# flow/clock_balance_procs.tcl

# window balance
# On the routed database each local tree has to sit inside its clock's window, with room for the few ps by which
# the new route of the changed nets moves it: in run 13 the leaves moved by -5.3 to +8.8 ps (mean +2.0) from the
# balance's reading to the final extraction, so the range starts 4 ps after the window's start and ends 8 ps before
# its end. A local tree whose leaves leave that range tries each move below in turn, reads its leaves again, undoes
# the move, and then takes the move that brings its leaves nearest to the range, if that is nearer than before;
# within the range the move nearest the range's middle wins. Trying rather than assuming the direction matters: in
# run 13 three clock gates took the next smaller size to come later and came 4 ps earlier. The moves: a delay
# buffer in front in one of four sizes (behind any already there), the next size of the delay buffer nearest the
# local tree either way or its removal, and one size step of the gate or free-branch buffer either way. A move
# changes the load on the tap's net and so moves the tap's other local trees by a few ps: the caller runs rounds
# until they settle. A move that leaves a pin on the local tree's input or output net over 50 ps at the slow corner
# is not taken (limit 60 ps).
set window_margins {low 4 high 8}
set delay_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

proc window_range {clock} {
  lassign [dict get $::balance_windows $clock] low high
  return [list [expr {$low + [dict get $::window_margins low]}] [expr {$high - [dict get $::window_margins high]}]]
}

# How far the leaves lie outside the range, in ps, and how far their mean lies from its middle.
proc window_score {times range} {
  lassign $range low high
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [list [expr {max(0.0, $low - $early) + max(0.0, $late - $high)}] \
    [expr {abs([mean_of $times] - ($low + $high) / 2.0)}]]
}

proc root_slew {root} {
  set worst 0.0
  set output [[$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  foreach net [list [[clock_input $root] getNet] $output] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [get_property [sta_pin $iterm] slew_max_rise]
        if {$slew ne ""} {
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
  }
  return $worst
}

proc swap_size {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

proc remove_named_delay {root name} {
  remove_delay $root [$::block findInst $name]
}

# A removed delay buffer comes back with its name, size, place and orientation. The stage holds unchanged cells in
# place while it legalizes, so a buffer put back in the default orientation on a flipped row kept it: in run 14 one
# put back so had its supply pins on the opposite rails (a short that sign-off's grid, LVS and routing checks
# found).
proc restore_delay {root name master orient x y} {
  add_delay $root $name $master
  set inst [$::block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
}

# Each move is a pair of scripts, one to make it and one to undo it.
proc window_moves {root name late} {
  set moves {}
  foreach step {-1 1} {
    lappend moves [list [expr {$step < 0 ? "root smaller" : "root larger"}] [list resize_root $root $step] \
      [list resize_root $root [expr {-$step}]]]
  }
  if {!$late} {
    foreach master $::delay_sizes {
      lappend moves [list "delay $master" [list add_delay $root $name $master] [list remove_named_delay $root $name]]
    }
  }
  set buffer [delay_in_front $root]
  if {$buffer ne ""} {
    set master [[$buffer getMaster] getName]
    set position [lsearch $::delay_sizes $master]
    foreach step [expr {$late ? {-1} : {-1 1}}] {
      set next [expr {$position + $step}]
      if {$position >= 0 && $next >= 0 && $next < [llength $::delay_sizes]} {
        lappend moves [list "delay to [lindex $::delay_sizes $next]" \
          [list swap_size $buffer [lindex $::delay_sizes $next]] [list swap_size $buffer $master]]
      }
    }
    lappend moves [list "delay removed" [list remove_delay $root $buffer] \
      [list restore_delay $root [$buffer getName] $master [$buffer getOrient] {*}[$buffer getLocation]]]
  }
  return $moves
}

# Each round starts from the stage's extracted wires again. A tried move that disconnects a pin leaves that pin
# without its extracted wire for the rest of the session, and an undo does not bring it back: in run 22 the local
# trees behind clktap_clk_quarter_14 read 14 to 23 ps early after such tries, and the final extraction found them at
# up to 430 ps. Sizing moves go first for the same reason, and a late tree tries no move that adds delay.
proc window_round {round} {
  read_spef $::env(SPEF)
  set log {}
  set index 0
  foreach root [local_roots] {
    set clock [root_clock $root]
    set times [leaf_times $root]
    if {![dict exists $::balance_windows $clock] || ![llength $times]} {
      continue
    }
    set range [window_range $clock]
    set before [window_score $times $range]
    if {[lindex $before 0] == 0} {
      continue
    }
    set name clkbal_${round}_$index
    incr index
    set best ""
    set best_score $before
    set late [expr {[mean_of $times] > ([lindex $range 0] + [lindex $range 1]) / 2.0}]
    foreach move [window_moves $root $name $late] {
      lassign $move label make undo
      if {[uplevel #0 $make] eq "0"} {
        continue
      }
      set score [window_score [leaf_times $root] $range]
      set slew [root_slew $root]
      uplevel #0 $undo
      if {$slew <= 50.0 && ([lindex $score 0] < [lindex $best_score 0] - 0.1
          || ([lindex $score 0] < 0.1 && [lindex $best_score 0] < 0.1 && [lindex $score 1] < [lindex $best_score 1]))} {
        set best $move
        set best_score $score
      }
    }
    set entry [format "round %d %-56s %-12s %7.1f to %7.1f ps, %4.1f ps outside %s" $round [$root getName] $clock \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [lindex $before 0] [join $range " to "]]
    if {$best eq ""} {
      lappend log "$entry, no move nearer"
      continue
    }
    uplevel #0 [lindex $best 1]
    set times [leaf_times $root]
    lappend log [format "%s, %s: %.1f to %.1f ps" $entry [lindex $best 0] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times]]
  }
  return $log
}
