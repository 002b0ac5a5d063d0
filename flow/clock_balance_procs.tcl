# Leaf arrivals of the designed trees and the moves that balance them, shared by the tree stage and the clock-balance
# stage

set balance_windows {clk_fast {320 350} clk_half {350 400} clk_quarter {350 400}}

proc sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The local roots are the clock gates, the free-branch buffers and the memory drivers that the tap nets feed. Each
# one's leaves are the register and memory clock pins behind it, through buffers only.
proc local_leaves {root} {
  set leaves {}
  set pending [list [[$root findITerm [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

# Spare clock gates drive nothing and are left out by name; the count is printed when it changes.
proc local_roots {} {
  set roots {}
  set spares 0
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr spares [string match ICG* [[$inst getMaster] getName]]
    } elseif {[regexp {^(clkfree_|clkmem_)} [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend roots $inst
    }
  }
  if {![info exists ::spare_roots] || $::spare_roots != $spares} {
    set ::spare_roots $spares
    puts "local roots: $spares spare clock gates left out"
  }
  return $roots
}

# Arrival in ps at each leaf of one local root, read as the project's clock-tree check reads it: the caller has taken
# the derates off.
proc leaf_times {root} {
  set times {}
  foreach leaf [local_leaves $root] {
    set pin [sta_pin $leaf]
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && [llength [get_property $pin clocks]] == 1} {
      lappend times $time
    }
  }
  return $times
}

proc root_clock {root} {
  foreach leaf [local_leaves $root] {
    set clocks [get_property [sta_pin $leaf] clocks]
    if {[llength $clocks] == 1} {
      return [get_name [lindex $clocks 0]]
    }
  }
  return ""
}

# Returns a dict of local root name to {clock min mean max count}.
proc local_arrivals {} {
  set result {}
  foreach root [local_roots] {
    set clock [root_clock $root]
    set times [lsort -real [leaf_times $root]]
    if {![llength $times] || ![dict exists $::balance_windows $clock]} {
      continue
    }
    dict set result [$root getName] [list $clock [lindex $times 0] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] [llength $times]]
  }
  return $result
}

proc report_local_arrivals {arrivals file} {
  set out [open $file w]
  puts $out [format "%-12s %7s %9s %9s %9s %9s" clock roots leaves "min (ps)" "mean (ps)" "max (ps)"]
  foreach clock {clk_fast clk_half clk_quarter} {
    set low inf
    set high -inf
    set sum 0.0
    set count 0
    set roots 0
    dict for {name entry} $arrivals {
      lassign $entry found early mean late leaves
      if {$found ne $clock} {
        continue
      }
      set low [expr {min($low, $early)}]
      set high [expr {max($high, $late)}]
      set sum [expr {$sum + $mean * $leaves}]
      incr count $leaves
      incr roots
    }
    if {$count} {
      puts $out [format "%-12s %7d %9d %9.1f %9.1f %9.1f" $clock $roots $count $low [expr {$sum / $count}] $high]
    }
  }
  puts $out ""
  dict for {name entry} $arrivals {
    puts $out [format "%-60s %-12s %7.1f %7.1f %7.1f %4d" $name {*}$entry]
  }
  close $out
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The local roots below a tap, through any delay buffer in front of them.
proc tap_roots {tap} {
  set roots {}
  set pending [list [[$tap findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbal_* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend roots $inst
      }
    }
  }
  return $roots
}

# The mean of a tap's latest local tree, which a delay in front of the tap must not push past the goal.
proc tap_latest {tap} {
  set late {}
  foreach root [tap_roots $tap] {
    set times [leaf_times $root]
    if {[llength $times]} {
      lappend late [mean_of $times]
    }
  }
  return [expr {[llength $late] ? [list [tcl::mathfunc::max {*}$late]] : {}}]
}

proc tap_times {tap} {
  set times {}
  foreach root [tap_roots $tap] {
    lappend times {*}[leaf_times $root]
  }
  return $times
}

# A delay buffer between a tap or local root and the net that feeds it, placed beside it.
proc add_delay {target name {master BUFx4_ASAP7_75t_SL}} {
  set input [clock_input $target]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$target getLocation] x y
  $buffer setLocation [expr {$x + 1080}] $y
  $buffer setPlacementStatus PLACED
}

proc delay_in_front {target} {
  set driver [[[clock_input $target] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbal_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}

proc remove_delay {target buffer} {
  set input [clock_input $target]
  set net [$input getNet]
  set upstream [[$buffer findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# balance
# One round over taps or local roots. A delay buffer (about 20 ps at SS) goes in front of each whose leaves' mean is
# more than 10 ps before its clock's goal, and the last such buffer comes off one more than 12 ps after it. Where
# sizing is allowed, a local root within 12 ps of the goal takes the next smaller size if more than 4 ps early and the
# next larger one if more than 6 ps late, a step of a few ps. Larger leaf buffers were tried and made their trees later,
# since they load the root. The caller has taken the derates off and legalizes and estimates again between rounds,
# since a new buffer's wires are known only then.
proc balance_round {targets times round sizing goals} {
  set log {}
  set index 0
  foreach target $targets {
    set values [$times $target]
    if {![llength $values]} {
      continue
    }
    set clock [root_clock [expr {[string match clktap_* [$target getName]] ? [lindex [tap_roots $target] 0] : $target}]]
    if {![dict exists $goals $clock]} {
      continue
    }
    set goal [dict get $goals $clock]
    set mean [mean_of $values]
    set action ""
    set buffer [delay_in_front $target]
    if {$mean < $goal - 10} {
      add_delay $target clkbal_${round}_$index
      set action "delay added"
    } elseif {$mean > $goal + 12 && $buffer ne ""} {
      remove_delay $target $buffer
      set action "delay removed"
    } elseif {$sizing && $mean < $goal - 4 && [resize_root $target -1]} {
      set action "root smaller"
    } elseif {$sizing && $mean > $goal + 6 && [resize_root $target 1]} {
      set action "root larger"
    }
    if {$action ne ""} {
      lappend log [format "round %d %-56s %-12s %7.1f ps against %5.1f, %s" $round [$target getName] $clock $mean \
        $goal $action]
    }
    incr index
  }
  return $log
}

# One size step of a clock gate (x2 to x5) or a free-branch buffer (x4 to x24).
proc resize_root {root direction} {
  set master [[$root getMaster] getName]
  if {[string match ICG* $master]} {
    set sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  } elseif {[string match clkfree_* [$root getName]]} {
    set sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
      BUFx24_ASAP7_75t_SL}
  } else {
    return 0
  }
  set position [lsearch $sizes $master]
  set next [expr {$position + $direction}]
  if {$position < 0 || $next < 0 || $next >= [llength $sizes] || [$root getPlacementStatus] ne "PLACED"} {
    return 0
  }
  $root swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
  return 1
}

# Each clock's goal sits 8 ps under its latest local tree, and at least 14 ps above the start of its window.
proc clock_goals {} {
  set latest {}
  foreach root [local_roots] {
    set clock [root_clock $root]
    set times [leaf_times $root]
    if {[llength $times] && [dict exists $::balance_windows $clock]} {
      set mean [mean_of $times]
      if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
      }
    }
  }
  set goals {}
  dict for {clock late} $latest {
    dict set goals $clock [expr {max($late - 8, [lindex [dict get $::balance_windows $clock] 0] + 14)}]
  }
  return $goals
}
