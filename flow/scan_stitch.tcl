# Scan chains stitched by location after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Chains 0 to 6 take the fast, half and quarter registers and chain 7 the APB registers. Each chain stays on one clock
# tree, so shift needs no lockup latch.
set fronthaul_chains 7
set apb_chain 7

# scan flops by clock
set domains {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] {
  set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [get_full_name $cell] has [llength $clocks] clocks"
  }
  dict lappend domains [get_name [lindex $clocks 0]] [sta::sta_to_db_inst $cell]
}
dict for {clock insts} $domains {
  puts "scan flops on $clock: [llength $insts]"
}

# A chain never ends on a synchronizer's first stage, so that shift out never samples an asynchronous input.
set first_stages {}
foreach cell [get_cells -quiet -hierarchical *sync_stage1*] {
  dict set first_stages [[sta::sta_to_db_inst $cell] getName] 1
}

# chains per clock in proportion to its flops
set fronthaul_total 0
foreach clock {clk_fast clk_half clk_quarter} {
  incr fronthaul_total [llength [dict get $domains $clock]]
}
set shares {}
set given 0
foreach clock {clk_fast clk_half clk_quarter} {
  set share [expr {max(1, int(round($fronthaul_chains * [llength [dict get $domains $clock]] / double($fronthaul_total))))}]
  dict set shares $clock $share
  incr given $share
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
dict incr shares $largest [expr {$fronthaul_chains - $given}]

# Each clock's flops are cut into vertical stripes of equal count, one chain each, and every stripe is walked in
# 10 um bands from the south edge, alternating direction, so that the chain follows the placement.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
proc order_stripe {insts dbu} {
  set band [expr {10 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
set chains {}
set chain_clocks {}
set chain_index 0
foreach clock {clk_fast clk_half clk_quarter clk_apb} {
  set count [expr {$clock eq "clk_apb" ? 1 : [dict get $shares $clock]}]
  set by_x {}
  foreach inst [dict get $domains $clock] {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $by_x] {
    lappend sorted [lindex $item 1]
  }
  set total [llength $sorted]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set index [expr {$clock eq "clk_apb" ? $apb_chain : $chain_index}]
    dict set chains $index [order_stripe [lrange $sorted $first $last] $dbu]
    dict set chain_clocks $index $clock
    if {$clock ne "clk_apb"} {
      incr chain_index
    }
  }
}

# stitching
set scan_mode [[$block findBTerm scan_mode] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set inv_master [$db findMaster INVx1_ASAP7_75t_L]
proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
  # move a synchronizer first stage off the end of the chain
  set last [lindex $chain end]
  if {[dict exists $first_stages [$last getName]]} {
    for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
      if {![dict exists $first_stages [[lindex $chain $position] getName]]} {
        set moved [lindex $chain $position]
        set chain [lreplace $chain $position $position]
        lappend chain $moved
        break
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }

  # Each flop passes on QN, so a chain of odd length gets one inverter to keep scan_out equal to the shifted data.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lassign [location [lindex $chain end]] x y
  if {[llength $chain] % 2} {
    set inverter [odb::dbInst_create $block $inv_master "scan_out_inv_$index"]
    [$inverter findITerm A] connect $net
    set net [new_net $block "scan_out_inv_${index}_y"]
    [$inverter findITerm Y] connect $net
    place_near $inverter $x $y
  }

  # scan_out is held low outside scan mode
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_and_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode
  set out_net [new_net $block "scan_out_$index"]
  [$gate findITerm Y] connect $out_net
  $scan_out connect $out_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  place_near $gate [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]

  # the constant that drove scan_out before
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "chain %d: %d flops on %s, %s to %s" $index [llength $chain] [dict get $chain_clocks $index] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  dict set chains $index $chain
}
