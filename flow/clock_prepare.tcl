# Clock-tree stage set-up shared by both trees: select trees, gate split, long wires, divider and memories off the tree
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

load_stage spares
read_constraints
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set reports $flow_dir/cts
file mkdir $reports

proc sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# high-fanout selects
# The placement repair buffers a net in trees of small buffers with 24 loads each. The grid banks' role selects reach
# 256 write-data muxes along a macro's pin edge through five or six of them at up to 170 ps of slew, and the quarter
# to fast write path missed setup by 97 ps on the routed database of run 06. Each select register with 96 to 768
# loads behind buffers gets a tree of its own: a strong buffer at the middle, and one buffer for each placement
# cluster of at most 24 loads, placed among them. Registers of the fast domain keep the repair's trees, which isolate
# their critical loads (a trial that rebuilt every such tree lost 88 ps on the butterfly's tag bits).
proc kmeans {points count} {
  set order [lsort -integer -indices [lmap point $points {lindex $point 0}]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $points [lindex $order [expr {int(($k + 0.5) * [llength $points] / $count)}]]]
  }
  for {set iteration 0} {$iteration < 20} {incr iteration} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      set k 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set k 0
    foreach group $members {
      if {[llength $group]} {
        set sum_x 0
        set sum_y 0
        foreach index $group {
          lassign [lindex $points $index] x y
          incr sum_x $x
          incr sum_y $y
        }
        lset centres $k [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      }
      incr k
    }
  }
  return [list $members $centres]
}

proc buffered_loads {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      lassign [buffered_loads [[$inst findITerm Y] getNet]] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers {*}$more_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

set dbu [$block getDefUnits]
set select_index 0
foreach flop [$block getInsts] {
  if {![[$flop getMaster] isSequential] || [[$flop getMaster] isBlock]
      || ![regexp {/(role_fill|role_xform|role_drain|fill_buffer)\\?\[} [$flop getName]]} {
    continue
  }
  foreach output [$flop getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$output getNet]
    lassign [buffered_loads $net] loads buffers
    if {[llength $loads] < 96 || [llength $loads] > 768
        || [llength [lsearch -all -inline -not [lmap inst $buffers {llength [[[$inst findITerm Y] getNet] getBTerms]}] 0]]} {
      continue
    }
    if {[llength $buffers]} {
      remove_buffers {*}[lmap inst $buffers {$inst getName}]
    }
    set net [$output getNet]
    set points [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]
    lassign [kmeans $points [expr {int(ceil([llength $loads] / 24.0))}]] members centres
    set k 0
    set branch_pins {}
    set sum_x 0
    set sum_y 0
    foreach group $members centre $centres {
      if {![llength $group]} {
        continue
      }
      lassign $centre x y
      set name select_${select_index}_$k
      insert_buffer -net [get_nets [$net getName]] -load_pins [lmap index $group {sta_pin [lindex $loads $index]}] \
        -buffer_cell BUFx6f_ASAP7_75t_L -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      set branch [[[[lindex $loads [lindex $group 0]] getNet] getFirstOutput] getInst]
      lappend branch_pins [sta_pin [$branch findITerm A]]
      incr sum_x $x
      incr sum_y $y
      incr k
    }
    set x [expr {$sum_x / double($k * $dbu)}]
    set y [expr {$sum_y / double($k * $dbu)}]
    insert_buffer -net [get_nets [$net getName]] -load_pins $branch_pins -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list $x $y] -buffer_name select_${select_index}_root -net_name select_${select_index}_root_net
    puts [format "select %s/%s: %d loads behind %d buffers, now %d branches" [$flop getName] \
      [[$output getMTerm] getName] [llength $loads] [llength $buffers] $k]
    incr select_index
  }
}
detailed_placement

# clock gate split
# The engines' clock gates carried over a thousand registers each, and the tree builder delayed every other branch
# to match their subtrees. A gate with more loads than a leaf cluster, or with fewer whose registers span more than
# gate_span_um, is cloned, one copy for each placement cluster of its registers, placed among them, so that each copy
# sits where a leaf buffer would. In run 24 one clk_quarter gate of 12 registers (u_grid_bank30's drain_valid and
# open_buffer beside the drain, open_symbol 60 um away beside the fill) stayed whole, drove a leaf buffer 70 um away,
# and its local tree read 418 ps at the tree stage against the window's end of 400.
set gate_cluster 24
set gate_span_um 40.0

proc points_span_um {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}
set split_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gate_index 0
set spare_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$gate getName]]} {
    incr spare_gates
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  set points {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set count [expr {int(ceil([llength $sinks] / double($gate_cluster)))}]
  if {$count < 2 && ([llength $points] < 2 || [points_span_um $points] <= $gate_span_um)} {
    $gate swapMaster $split_master
    continue
  }

  # A memory on a split gate gets a copy of the gate of its own, beside its clock pin.
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set copy [odb::dbInst_create $block $split_master clkgate_memory_$gate_index]
      foreach term {CLK ENA SE} {
        [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block clknet_gate_memory_$gate_index]
      [$copy findITerm GCLK] connect $net
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts "clock gate [$gate getName]: [[$iterm getInst] getName] on a gate of its own"
    }
  }

  # k-means on the register locations, seeded along x. A gate split only for its span gets more clusters until each
  # spans at most gate_span_um. (Holding every split gate's clusters to that span as well took the engines' and the
  # first half-band filter's gates from 153 copies to 262 on run 24's placement, and the latest clk_half local tree
  # from 404.9 to 412.6 ps at the tree stage.)
  set by_span [expr {$count < 2}]
  set count [expr {max(2, $count)}]
  while {1} {
    lassign [kmeans $points $count] members centres
    if {!$by_span || $count >= [llength $points]} {
      break
    }
    set spans [lmap group $members {expr {[llength $group] > 1 ? [points_span_um [lmap index $group {lindex $points $index}]] : 0}}]
    if {[tcl::mathfunc::max {*}$spans] <= $gate_span_um} {
      break
    }
    incr count
  }

  # one gate for each cluster
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  set k 0
  set sizes {}
  foreach group $members centre $centres {
    if {![llength $group]} {
      continue
    }
    if {$k == 0} {
      set copy $gate
      $copy swapMaster $split_master
    } else {
      set copy [odb::dbInst_create $block $split_master clkgate_split_${gate_index}_$k]
      [$copy findITerm CLK] connect $clock
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test
      set net [odb::dbNet_create $block clknet_gate_split_${gate_index}_$k]
      [$copy findITerm GCLK] connect $net
      foreach index $group {
        set iterm [lindex $sinks $index]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    lappend sizes [llength $group]
    incr k
  }
  puts "clock gate [$gate getName]: [llength $sinks] registers split into $k gates of [lsort -integer $sizes]"
  incr gate_index
}
puts "clock gate split: $spare_gates spare clock gates left out"
detailed_placement

# long wires
# Each memory's read outputs reach the fill, drain and transform registers of their part, which sit up to 300 um
# apart, and the memory model's fixed clock-to-output delay gives timing repair no reason to buffer them. After
# global route such nets lost up to 600 ps in the wire, so every wire over 80 um is buffered before the tree.
estimate_parasitics -placement
repair_design -max_wire_length 80
detailed_placement

# Returns {count min mean max} of the rising-edge clock arrival in ps at the flip-flops of one clock, the divider
# registers left out, with the derates in.
proc clock_arrivals {clock {side max}} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || $inst in $::divider_cells
        || [lmap found [get_property $pin clocks] {get_name $found}] ne [list $clock]} {
      continue
    }
    set time [get_property $pin arrival_${side}_rise]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  if {![llength $times]} {
    error "no clock arrivals for $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [format %.1f [lindex $times 0]] [format %.1f $mean] [format %.1f [lindex $times end]]]
}

proc report_clock_arrivals {file} {
  set out [open $file w]
  puts $out [format "%-12s %-5s %6s %9s %9s %9s" clock side flops "min (ps)" "mean (ps)" "max (ps)"]
  foreach clock {clk_fast clk_half clk_quarter clk_apb} {
    foreach side {max min} {
      puts $out [format "%-12s %-5s %6d %9s %9s %9s" $clock $side {*}[clock_arrivals $clock $side]]
    }
  }
  foreach entry $::memories {
    set pin [sta_pin [[lindex $entry 0] findITerm clk]]
    puts $out [format "memory %-60s max %7.1f min %7.1f" [[lindex $entry 0] getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $out
  puts [exec cat $file]
}

# divider
# Each divided clock leaves its bypass mux. The mux takes the fast clock on A1 and the divider register, through
# whatever single-input cells synthesis and repair put after it, on B1.
set root_net [[$block findBTerm clk_fast] getNet]
set divider_cells {}
set divider_pins {}
foreach clock {clk_half clk_quarter} {
  set mux [sta::sta_to_db_inst [[lindex [get_property [get_clocks $clock] sources] 0] instance]]
  lappend divider_cells $mux
  set driver [[[$mux findITerm B1] getNet] getFirstOutput]
  while {![[[$driver getInst] getMaster] isSequential]} {
    set inst [$driver getInst]
    lappend divider_cells $inst
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "[$inst getName] between the divider and the $clock mux has [llength $inputs] inputs"
    }
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
  }
  set flop [$driver getInst]
  lappend divider_cells $flop
  lappend divider_pins [$mux findITerm A1] [$flop findITerm CLK]
}
foreach iterm $divider_pins {
  if {[$iterm getNet] ne $root_net} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on clk_fast"
  }
}
puts "divider: [lmap inst $divider_cells {$inst getName}]"

# Each divider register drives only its mux, through one inverter. Both nets are kept from repair, so that no hold
# or slew buffer enters a divided clock ahead of its tree.
foreach clock {clk_half clk_quarter} {
  set mux [sta::sta_to_db_inst [[lindex [get_property [get_clocks $clock] sources] 0] instance]]
  set net [[$mux findITerm B1] getNet]
  while {1} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      error "[$net getName] between the divider and the $clock mux has $loads loads"
    }
    set_dont_touch [get_nets [$net getName]]
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] isSequential]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# The divided clocks start one register, one inverter and one mux after the root, so those cells are the
# strongest of their kind, in SLVT.
set db [ord::get_db]
foreach inst $divider_cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN} $master]} {
    $inst swapMaster [$db findMaster DFFHQNx3_ASAP7_75t_SL]
  } elseif {[regexp {^INV} $master]} {
    $inst swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
  } elseif {[regexp {^AO22} $master]} {
    $inst swapMaster [$db findMaster AO22x2_ASAP7_75t_SL]
  }
  $inst setPlacementStatus PLACED
}
detailed_placement

# The tree builder would move the muxes to the middle of their sinks and stretch the divider's wires, so the
# divider cells stay where the floorplan put them. Their clock pins leave the tree here and join the root after it.
foreach inst $divider_cells {
  $inst setPlacementStatus FIRM
}
foreach iterm $divider_pins {
  $iterm disconnect
}

# The tree builder puts memories on a tree of their own, clocked ahead of the registers. We take them off and hang
# them on the register tree after.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend memories [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}
