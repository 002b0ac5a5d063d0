# Designed clock distribution: a trunk up the clock channel, a top tree of fixed buffers from each clock's source to
# its taps, clock gates and free-branch buffers one level below the taps, and one level of leaf buffers below them
source [file join [file dirname [info script]] clock_prepare.tcl]
source [file join [file dirname [info script]] clock_balance_procs.tcl]

set db [ord::get_db]
set core [$block getCoreArea]
set plan_file [open $reports/plan.rpt w]

# keep-outs
# Tree buffers stay 1.5 um clear of the macros and 1 um clear of the spare islands, so a point over either moves to
# the nearest free side.
set keepouts {}
set islands {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - 1500}] [expr {[$box yMin] - 1500}] \
      [expr {[$box xMax] + 1500}] [expr {[$box yMax] + 1500}]]
  } elseif {[regexp {^spare_(i\d+)_} [$inst getName] -> island]} {
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island] x0 y0 x1 y1
      dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {island box} $islands {
  lassign $box x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - 1000}] [expr {$y0 - 1000}] [expr {$x1 + 1000}] [expr {$y1 + 1000}]]
}
puts "keep-outs: [dict size $islands] spare islands"

proc blocked {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc legal_point {x y} {
  set margin 2000
  set x [expr {max([$::core xMin] + $margin, min([$::core xMax] - $margin, $x))}]
  set y [expr {max([$::core yMin] + $margin, min([$::core yMax] - $margin, $y))}]
  set box [blocked $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set best ""
  set best_move inf
  foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y1] [list $x $y0]] {
    lassign $candidate cx cy
    if {$cx < [$::core xMin] + $margin || $cx > [$::core xMax] - $margin
        || $cy < [$::core yMin] + $margin || $cy > [$::core yMax] - $margin || [blocked $cx $cy] ne ""} {
      continue
    }
    set move [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$move < $best_move} {
      set best_move $move
      set best $candidate
    }
  }
  if {$best eq ""} {
    set best [list $x [expr {$y1 + 1}]]
  }
  return $best
}

proc new_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [legal_point $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::designed_cells $inst
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc mean_point {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count)}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count)}]]
}

proc span_um {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

proc distance_um {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# Clusters of at most `size` points that each span at most `limit` um.
proc clusters_within {points size limit} {
  set count [expr {int(ceil([llength $points] / double($size)))}]
  while {1} {
    set groups [lsearch -all -inline -not [lindex [kmeans $points $count] 0] {}]
    set widest [tcl::mathfunc::max {*}[lmap group $groups {span_um [lmap index $group {lindex $points $index}]}]]
    set largest [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]]
    if {($widest <= $limit && $largest <= $size) || $count >= [llength $points]} {
      return $groups
    }
    set count [expr {max($count + 1, int($count * 1.1))}]
  }
}

# Top tree by recursive halving: each node sits midway between its two halves, so its two wires are equally long.
# Returns {x y tap} for a tap, {x y left right} for a node.
proc halve {taps} {
  if {[llength $taps] == 1} {
    return [lindex $taps 0]
  }
  set xs [lmap tap $taps {lindex $tap 0}]
  set ys [lmap tap $taps {lindex $tap 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $taps]
  set half [expr {[llength $sorted] / 2}]
  set left [halve [lrange $sorted 0 [expr {$half - 1}]]]
  set right [halve [lrange $sorted $half end]]
  return [list [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}] \
    [expr {([lindex $left 1] + [lindex $right 1]) / 2.0}] $left $right]
}

# A node whose wire to either half is longer than this drives each half through a repeater at the wire's middle,
# both halves alike. Run 13's first clk_fast node drove 74 and 71 um of planned wire, routed as 172 um, and read
# 67.3 ps at its far end at SS. A repeater costs about 15 ps at SS, and a trial at 40 um put 12 repeaters on the
# divided trees' paths and their leaves 25 to 40 ps later, past their windows.
set repeat_um 60.0

# The widest span of a tap's loads. The fast and half taps of run 22c spanned at most 38.9 um.
set tap_span_um 40.0

proc build_top {node input_net clock level index} {
  lassign $node x y left right
  if {[llength $node] == 3} {
    set tap [lindex $node 2]
    [$tap findITerm A] connect $input_net
    return
  }
  set inst [new_buffer clktop_${clock}_${level}_$index [expr {$level == 0 ? "BUFx24_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}] \
    $x $y $input_net]
  lappend ::top_nets [output_net $inst]
  set repeat [expr {max([distance_um [list $x $y] $left], [distance_um [list $x $y] $right]) > $::repeat_um}]
  foreach child [list $left $right] side {0 1} {
    set net [output_net $inst]
    if {$repeat} {
      set repeater [new_buffer clkrep_${clock}_${level}_${index}_$side BUFx16f_ASAP7_75t_SL \
        [expr {($x + [lindex $child 0]) / 2.0}] [expr {($y + [lindex $child 1]) / 2.0}] $net]
      set net [output_net $repeater]
      lappend ::top_nets $net
      puts $::plan_file [format "repeater %-28s %5.1f um from %s" [$repeater getName] \
        [distance_um [list $x $y] $child] [$inst getName]]
    }
    build_top $child $net $clock [expr {$level + 1}] [expr {2 * $index + $side}]
  }
}

# Path length from the top node to each tap, through the planned points before legalization.
proc path_lengths {node {length 0.0}} {
  if {[llength $node] == 3} {
    return [list [list [[lindex $node 2] getName] $length]]
  }
  lassign $node x y left right
  return [concat [path_lengths $left [expr {$length + [distance_um [list $x $y] $left]}]] \
    [path_lengths $right [expr {$length + [distance_um [list $x $y] $right]}]]]
}

# one clock
# The clock gates and the free-branch buffers all sit one level below the taps, so that every register of the clock
# has one gate-level cell between its tap and its local tree.
proc design_clock {clock source_net tap_count source_point} {
  set gates {}
  set free {}
  foreach iterm [$source_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend free $iterm
    }
  }

  # leaf buffers
  # Each gate's registers, and the free registers, are cut into clusters of at most 24 within 40 um, one leaf buffer
  # each. Free leaf buffers are grouped by up to four under a free-branch buffer, which stands where a gate would.
  set index 0
  foreach gate $gates {
    set net [[[$gate getInst] findITerm GCLK] getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {![llength $loads]} {
      continue
    }
    set points [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]
    foreach group [clusters_within $points 24 40] {
      lassign [mean_point [lmap position $group {lindex $points $position}]] x y
      set leaf [new_buffer clkleaf_${clock}_$index BUFx12f_ASAP7_75t_SL $x $y $net]
      foreach position $group {
        set iterm [lindex $loads $position]
        $iterm disconnect
        $iterm connect [output_net $leaf]
      }
      incr index
    }
  }
  set points [lmap iterm $free {lrange [$iterm getAvgXY] 1 2}]
  set free_leaves {}
  foreach group [clusters_within $points 24 40] {
    lassign [mean_point [lmap position $group {lindex $points $position}]] x y
    set leaf [new_buffer clkleaf_${clock}_$index BUFx12f_ASAP7_75t_SL $x $y $source_net]
    foreach position $group {
      set iterm [lindex $free $position]
      $iterm disconnect
      $iterm connect [output_net $leaf]
    }
    lappend free_leaves [$leaf findITerm A]
    incr index
  }
  set tap_loads $gates
  set points [lmap iterm $free_leaves {lrange [$iterm getAvgXY] 1 2}]
  set index 0
  foreach group [clusters_within $points 4 50] {
    lassign [mean_point [lmap position $group {lindex $points $position}]] x y
    set buffer [new_buffer clkfree_${clock}_$index BUFx12f_ASAP7_75t_SL $x $y $source_net]
    foreach position $group {
      set iterm [lindex $free_leaves $position]
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
    lappend tap_loads [$buffer findITerm A]
    incr index
  }

  # taps
  set points [lmap iterm $tap_loads {lrange [$iterm getAvgXY] 1 2}]
  set members [lsearch -all -inline -not [lindex [kmeans $points $tap_count] 0] {}]
  while {[llength $members] < $tap_count} {
    set largest [lindex [lsort -integer -decreasing -indices [lmap group $members {llength $group}]] 0]
    set group [lindex $members $largest]
    set halves [lindex [kmeans [lmap position $group {lindex $points $position}] 2] 0]
    set members [lreplace $members $largest $largest {*}[lmap half $halves {lmap position $half {lindex $group $position}}]]
  }
  # A tap's loads span at most tap_span_um. K-means leaves a wide group where few loads lie apart from the rest: in
  # run 22c one clk_quarter tap took loads over 61.4 um, and the far free branch, 52 um below the tap, read 88.4 ps
  # of slew at SS. The widest group is halved, and the two groups whose union spans least are merged, so the count
  # stays a power of two, until every group spans at most the limit or no union fits within it.
  set rounds 0
  while {$rounds < 2 * $tap_count} {
    set spans [lmap group $members {span_um [lmap position $group {lindex $points $position}]}]
    set widest [lindex [lsort -real -decreasing -indices $spans] 0]
    if {[lindex $spans $widest] <= $::tap_span_um || [llength [lindex $members $widest]] < 2} {
      break
    }
    set group [lindex $members $widest]
    set halves [lsearch -all -inline -not [lindex [kmeans [lmap position $group {lindex $points $position}] 2] 0] {}]
    if {[llength $halves] < 2} {
      break
    }
    set trial [lreplace $members $widest $widest {*}[lmap half $halves {lmap position $half {lindex $group $position}}]]
    set best {}
    set best_span inf
    for {set i 0} {$i < [llength $trial]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $trial]} {incr j} {
        set union [concat [lindex $trial $i] [lindex $trial $j]]
        set span [span_um [lmap position $union {lindex $points $position}]]
        if {$span < $best_span} {
          set best [list $i $j]
          set best_span $span
        }
      }
    }
    if {$best_span > $::tap_span_um} {
      puts $::plan_file [format "%s: a tap's loads span %.1f um, and no two groups merge within %.1f um" \
        $clock [lindex $spans $widest] $::tap_span_um]
      break
    }
    lassign $best i j
    set union [concat [lindex $trial $i] [lindex $trial $j]]
    set members [lreplace [lreplace $trial $j $j] $i $i $union]
    puts $::plan_file [format "%s: loads over %.1f um halved, two groups merged over %.1f um" $clock \
      [lindex $spans $widest] $best_span]
    incr rounds
  }

  set taps {}
  set index 0
  foreach group $members {
    if {![llength $group]} {
      continue
    }
    lassign [mean_point [lmap position $group {lindex $points $position}]] x y
    set tap [new_buffer clktap_${clock}_$index BUFx16f_ASAP7_75t_SL $x $y $source_net]
    [$tap findITerm A] disconnect
    foreach position $group {
      set iterm [lindex $tap_loads $position]
      $iterm disconnect
      $iterm connect [output_net $tap]
    }
    lassign [$tap getLocation] tx ty
    lappend taps [list $tx $ty $tap]
    puts $::plan_file [format "tap %-24s at (%6.1f, %6.1f) um: %3d loads over %5.1f um" [$tap getName] \
      [expr {$tx / double($::dbu)}] [expr {$ty / double($::dbu)}] [llength $group] \
      [span_um [lmap position $group {lindex $points $position}]]]
    incr index
  }
  if {[llength $taps] & ([llength $taps] - 1)} {
    error "$clock has [llength $taps] taps, not a power of two"
  }

  # top tree
  # The top node stands beside the clock's source, so no unbuffered wire runs from the source to the middle of the
  # taps (63 and 74 um for clk_fast and clk_half in run 13, each driven by a BUFx12f); its two wires are then of
  # unequal length, and the long one gets its repeater.
  set top [lreplace [halve $taps] 0 1 {*}$source_point]
  build_top $top $source_net $clock 0 0
  foreach entry [path_lengths $top] {
    puts $::plan_file [format "path %-24s %6.1f um from the top node" {*}$entry]
  }
}

set designed_cells {}
set top_nets {}

# A memory's gate goes beside the memory's clock pin, since the pin takes 25 fF.
foreach entry $memories {
  lassign $entry memory net
  set gate [[$net getFirstOutput] getInst]
  lassign [[$memory findITerm clk] getAvgXY] found x y
  lassign [legal_point $x $y] x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
}

# fast clock
set port_net [[$block findBTerm clk_fast] getNet]
lassign [[lindex $divider_cells end] getLocation] root_x root_y
design_clock clk_fast $port_net 16 [list $root_x $root_y]

# divided clocks from their bypass muxes
foreach clock {clk_half clk_quarter} count {16 16} {
  set mux [sta::sta_to_db_inst [[lindex [get_property [get_clocks $clock] sources] 0] instance]]
  lassign [$mux getLocation] x y
  design_clock $clock [[$mux findITerm Y] getNet] $count [list $x [expr {$y + 270}]]
}

# trunk
# A strong buffer at the pin drives the trunk up the clock channel to the root at its top, beside the divider. The
# root drives the divider and the fast top tree.
lassign [[lindex $divider_cells end] getLocation] root_x root_y
set fast_top {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend fast_top $iterm
  }
}
set root [new_buffer clkbuf_root_clk_fast BUFx12f_ASAP7_75t_SL $root_x $root_y $port_net]
foreach iterm [concat $fast_top $divider_pins] {
  $iterm disconnect
  $iterm connect [output_net $root]
}
set pin_x [[[lindex [[$block findBTerm clk_fast] getBPins] 0] getBBox] xCenter]
set port_buffer [new_buffer clkbuf_port_clk_fast BUFx24_ASAP7_75t_SL $pin_x [expr {[$core yMin] + 1000}] $port_net]
[$root findITerm A] disconnect
[$root findITerm A] connect [output_net $port_buffer]
lappend top_nets [output_net $port_buffer] [output_net $root]

# Each divided top tree starts at a buffer beside its mux.
foreach clock {clk_half clk_quarter} {
  set mux [sta::sta_to_db_inst [[lindex [get_property [get_clocks $clock] sources] 0] instance]]
  set net [[$mux findITerm Y] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  lassign [$mux getLocation] x y
  set buffer [new_buffer clkbuf_mux_$clock BUFx12f_ASAP7_75t_SL $x [expr {$y + 270}] $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [output_net $buffer]
  }
  lappend top_nets [output_net $buffer]
}
close $plan_file

# The designed buffers are legalized once and then held, so that later legalization moves other cells around them.
detailed_placement
foreach inst $designed_cells {
  if {[regexp {^clk(top|rep|tap|buf)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $divider_cells {
  $inst setPlacementStatus FIRM
}

# wire rule
# The trunk and the top tree route on M5 to M7 at twice the spacing, which the global and detailed routers reserve.
create_ndr -name clock_top -spacing {M5 0.048 M6 0.064 M7 0.064}
set ndr [$block findNonDefaultRule clock_top]
foreach net $top_nets {
  $net setNonDefaultRule $ndr
}

# APB tree
# The builder puts two buffer levels below every root it is given, even one with nine registers, so the fronthaul
# local trees are the single leaf level built above and the builder builds only the APB tree.
clock_tree_synthesis -clk_nets apb_pclk -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
  -balance_levels -repair_clock_nets -apply_ndr none
foreach inst $divider_cells {
  $inst setPlacementStatus PLACED
}

# The constraints drive apb_pclk from a small buffer, and the builder puts its root among the APB registers, so a
# strong buffer at the pin drives that wire (81.3 ps at the root's input at SS in run 11 without it).
set apb_net [[$block findBTerm apb_pclk] getNet]
set apb_loads [lsearch -all -inline -not [lmap iterm [$apb_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
set box [[lindex [[$block findBTerm apb_pclk] getBPins] 0] getBBox]
set apb_buffer [new_buffer clkbuf_port_apb_pclk BUFx24_ASAP7_75t_SL [$box xCenter] [expr {[$core yMax] - 1000}] $apb_net]
foreach iterm $apb_loads {
  $iterm disconnect
  $iterm connect [output_net $apb_buffer]
}

# memories
# Each memory takes its clock from a buffer beside its pin, behind its own gate, since the gate alone drove the memory
# pins of run 10 at 87 to 92 ps at the slow corner.
set index 0
foreach entry $memories {
  lassign $entry memory net
  lassign [[$memory findITerm clk] getAvgXY] found x y
  set buffer [new_buffer clkmem_$index BUFx16f_ASAP7_75t_SL $x $y $net]
  [$memory findITerm clk] connect [output_net $buffer]
  puts "memory [$memory getName] clocked from [$net getName] through [$buffer getName]"
  incr index
}
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals $reports/arrival_tree.rpt

# clock windows
# With the derates off, as the project's check reads the trees, delay buffers in front of each clock's top node bring
# its latest local tree to within 5 ps of the end of its window, and delay in front of the earlier taps and local
# trees then brings them to within 8 ps of a goal 8 ps under the latest.
proc clock_latest {clock} {
  set late 0
  foreach root [local_roots] {
    if {[root_clock $root] eq $clock && [llength [set times [leaf_times $root]]]} {
      set late [expr {max($late, [mean_of $times])}]
    }
  }
  return $late
}

unset_timing_derate
report_local_arrivals [local_arrivals] $reports/local_tree.rpt
foreach clock {clk_fast clk_half clk_quarter} {
  set high [lindex [dict get $balance_windows $clock] 1]
  set top [$block findInst clktop_${clock}_0_0]
  set step 0
  set increment 22.0
  set late [clock_latest $clock]
  while {$late + $increment <= $high - 5 && $step < 8} {
    set input [$top findITerm A]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] clkdelay_${clock}_$step]
    set net [odb::dbNet_create $block clknet_clkdelay_${clock}_$step]
    $net setSigType CLOCK
    $net setNonDefaultRule $ndr
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    lassign [$top getLocation] x y
    $buffer setLocation [expr {$x + 1080}] $y
    $buffer setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    set previous $late
    set late [clock_latest $clock]
    set increment [expr {$late - $previous}]
    incr step
  }
  puts [format "%s: %d delay buffers at the top, latest local tree %.1f ps against a window of %s ps" $clock $step \
    $late [join [dict get $balance_windows $clock] " to "]]
}

# Taps first, then local trees, three rounds each with the new buffers legalized and their wires estimated between
# rounds.
set goals [clock_goals]
puts "goals: $goals"
set taps {}
foreach inst [$block getInsts] {
  if {[string match clktap_* [$inst getName]]} {
    lappend taps $inst
  }
}
set log {}
foreach round {1 2 3} {
  lappend log {*}[balance_round $taps tap_latest $round 0 $goals]
  detailed_placement
  estimate_parasitics -placement
}
foreach round {4 5 6 7 8} {
  lappend log {*}[balance_round [local_roots] leaf_times $round 1 $goals]
  detailed_placement
  estimate_parasitics -placement
}
set file [open $reports/balance.rpt w]
puts $file [join $log "\n"]
close $file
puts "[llength $log] balance moves"
read_constraints
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk(top|rep|tap|buf)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
report_clock_arrivals $reports/arrival_balanced.rpt
unset_timing_derate
report_local_arrivals [local_arrivals] $reports/local_balanced.rpt
read_constraints
puts [exec head -4 $reports/local_tree.rpt]
puts [exec head -4 $reports/local_balanced.rpt]

# clock paths to the latest leaf of each clock
unset_timing_derate
set file [open $reports/latest_leaves.rpt w]
foreach clock {clk_fast clk_half clk_quarter} {
  set latest ""
  set late 0
  foreach root [local_roots] {
    if {[root_clock $root] ne $clock} {
      continue
    }
    foreach leaf [local_leaves $root] {
      set time [get_property [sta_pin $leaf] arrival_max_rise]
      if {$time ne "" && $time > $late} {
        set late $time
        set latest $leaf
      }
    }
  }
  puts $file "$clock, latest leaf at [format %.1f $late] ps"
  set iterm $latest
  while {$iterm ne ""} {
    set pin [sta_pin $iterm]
    puts $file [format "  %-70s %8.1f %7.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin slew_max_rise]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set pin [sta_pin $driver]
    puts $file [format "  %-70s %8.1f %7.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin slew_max_rise]]
    set iterm ""
    set late -1
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set time [get_property [sta_pin $input] arrival_max_rise]
      if {$time ne "" && [llength [get_property [sta_pin $input] clocks]] && $time > $late} {
        set late $time
        set iterm $input
      }
    }
  }
}
close $file
read_constraints
source [file join [file dirname [info script]] clock_finish.tcl]
