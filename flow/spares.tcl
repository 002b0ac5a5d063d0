# Spare cells: islands of unused gates and registers on a regular grid over the standard-cell rows
source [file join [file dirname [info script]] common.tcl]

load_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set reports $flow_dir/spares
file mkdir $reports

# island contents
set contents {
  sdfh SDFHx1_ASAP7_75t_L 2
  dffhqn DFFHQNx1_ASAP7_75t_L 1
  icg ICGx2_ASAP7_75t_SL 1
  nand2 NAND2x1_ASAP7_75t_L 1
  nor2 NOR2x1_ASAP7_75t_L 1
  and2 AND2x2_ASAP7_75t_L 1
  or2 OR2x2_ASAP7_75t_L 1
  xor2 XOR2x2_ASAP7_75t_L 1
  ao21 AO21x1_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  buf BUFx6f_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}

# regions
# The north band over the macro row, the ingress and combiner columns, and every pin channel of the row. The clock
# channel gets islands of its own below, and a gap narrower than 4 um gets none.
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set halo_x 1000
set halo_y 1080
set row_y0 [$core yMin]
set row_y1 [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set channel ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set channel [$blockage getBBox]
  }
}
if {$channel eq ""} {
  error "no clock-channel blockage in the placed database"
}
set regions [list [list band [$core xMin] [expr {$row_y1 + $halo_y}] [$core xMax] [$core yMax]]]
lappend regions [list west [$core xMin] $row_y0 [expr {[[[lindex $macros 0] getBBox] xMin] - $halo_x}] $row_y1]
for {set i 0} {$i < [llength $macros] - 1} {incr i} {
  set x0 [expr {[[[lindex $macros $i] getBBox] xMax] + $halo_x}]
  set x1 [expr {[[[lindex $macros [expr {$i + 1}]] getBBox] xMin] - $halo_x}]
  if {$x1 - $x0 < 4 * $dbu - 2 * $halo_x || ($x0 < [$channel xMax] && [$channel xMin] < $x1)} {
    continue
  }
  lappend regions [list channel_$i $x0 $row_y0 $x1 $row_y1]
}
lappend regions [list east [expr {[[[lindex $macros end] getBBox] xMax] + $halo_x}] $row_y0 [$core xMax] $row_y1]

# island grid
# The band takes 16 columns by 3 rows, about 18 by 19 um apart, and every column and channel 5 islands, 17 um
# apart. An island of the band's lowest row that falls within 6 um of the clock channel moves 6 um north, clear of
# the trunk's root and the divider at the channel's top.
set band_columns 16
set band_rows 3
set column_islands 5
set points {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  if {$name eq "band"} {
    set nx $band_columns
    set ny $band_rows
  } else {
    set nx 1
    set ny $column_islands
  }
  for {set row 0} {$row < $ny} {incr row} {
    for {set column 0} {$column < $nx} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $nx)}]
      set y [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $ny)}]
      set clear [expr {6 * $dbu}]
      if {$name eq "band" && $row == 0 && $x > [$channel xMin] - $clear && $x < [$channel xMax] + $clear} {
        set y [expr {$y + $clear}]
      }
      lappend points [list $name $x $y]
    }
  }
}

# The placer may put registers into the clock channel below the macro tops, where the trunk runs on the upper
# layers only: in run 20e, 15 registers there lay up to 33 um from the nearest island. Three islands stand on the
# channel's axis at a quarter, a half and three quarters of the macros' height, after all the others, so that
# the earlier islands keep their numbers.
foreach fraction {0.25 0.5 0.75} {
  lappend points [list clock_channel [expr {([$channel xMin] + [$channel xMax]) / 2}] \
    [expr {round($row_y0 + $fraction * ($row_y1 - $row_y0))}]]
}

# Existing cells stay where they are: they are held while the spares are legalized among them.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# spares
# Each island starts as two rows of cells around its point, and the legalizer moves them to the nearest free sites.
set rows {}
foreach row [$block getRows] {
  lappend rows [lindex [$row getOrigin] 1]
}
set rows [lsort -integer -unique $rows]
set islands {}
set index 0
foreach point $points {
  lassign $point region x y
  set island [format i%02d $index]
  set tie [odb::dbNet_create $block spare_${island}_tie0]
  $tie setSigType SIGNAL
  set row_y [lindex $rows [lsearch -sorted -integer -bisect $rows $y]]
  set cursor [list [expr {$x - 2300}] [expr {$x - 2300}]]
  set cells {}
  set members {}
  foreach {kind master_name count} $contents {
    set master [$db findMaster $master_name]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${island}_${kind}_$n]
      set line [expr {[llength $members] % 2}]
      $inst setLocation [lindex $cursor $line] [expr {$row_y + $line * 270}]
      lset cursor $line [expr {[lindex $cursor $line] + [$master getWidth]}]
      $inst setPlacementStatus PLACED
      lappend members $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        } elseif {$kind eq "tielo" && [$iterm isOutputSignal]} {
          $iterm connect $tie
        }
      }
    }
  }
  lappend islands [list $island $region $x $y $members]
  incr index
}
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# Spare gates, clock gates, tie cells and tie nets are dont_touch. Spare registers are not, since a dont_touch
# register stops the tree builder (ODB-0370): their FIRM status and the spare check hold them.
foreach entry $islands {
  foreach inst [lindex $entry 4] {
    $inst setPlacementStatus FIRM
    if {![regexp {^spare_i\d+_(sdfh|dffhqn)_} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  [$block findNet spare_[lindex $entry 0]_tie0] setDoNotTouch 1
}
save_stage spares

# report
set functional_area 0
set spare_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set functional_area [expr {$functional_area + $area}]
  }
}
set square [expr {double($dbu) * $dbu}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set file [open $reports/islands.rpt w]
puts $file [format "%-6s %-10s %9s %9s %6s %9s %9s" island region "x (um)" "y (um)" cells "move (um)" "span (um)"]
set worst_move 0
foreach entry $islands {
  lassign $entry island region x y members
  set move 0
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] cx cy
    lappend xs $cx [expr {$cx + [[$inst getMaster] getWidth]}]
    lappend ys $cy
    set move [expr {max($move, abs($cx - $x) + abs($cy - $y))}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set worst_move [expr {max($worst_move, $move)}]
  puts $file [format "%-6s %-10s %9.2f %9.2f %6d %9.2f %9.2f" $island $region [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [llength $members] [expr {$move / double($dbu)}] [expr {$span / double($dbu)}]]
}
close $file

# distance from every functional register to the nearest spare of each kind
set kinds [lmap {kind master count} $contents {set kind}]
set spares_by_kind {}
foreach entry $islands {
  foreach inst [lindex $entry 4] {
    regexp {^spare_i\d+_(\w+)_\d+$} [$inst getName] -> kind
    dict lappend spares_by_kind $kind [$inst getLocation]
  }
}
set worst {}
set registers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  lassign [$inst getLocation] rx ry
  foreach kind $kinds {
    set nearest inf
    foreach location [dict get $spares_by_kind $kind] {
      lassign $location sx sy
      set nearest [expr {min($nearest, abs($sx - $rx) + abs($sy - $ry))}]
    }
    if {![dict exists $worst $kind] || $nearest > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $nearest [$inst getName]]
    }
  }
}
set summary [open $reports/summary.rpt w]
puts $summary [format "%d islands of %d cells, %d spares, %.1f um2 of spares against %.1f um2 of functional cells (%.2f%%)" \
  [llength $islands] [llength [lindex $islands 0 4]] [expr {[llength $islands] * [llength [lindex $islands 0 4]]}] \
  [expr {$spare_area / $square}] [expr {$functional_area / $square}] [expr {100 * $spare_area / $functional_area}]]
puts $summary [format "utilization %.2f%% of the core with the spares, %.2f%% without" \
  [expr {100 * ($functional_area + $spare_area + $macro_area) / $core_area}] [expr {100 * ($functional_area + $macro_area) / $core_area}]]
puts $summary [format "largest legalization move of a spare from its island's point %.2f um" [expr {$worst_move / double($dbu)}]]
puts $summary "farthest of $registers functional registers from the nearest spare of each kind (Manhattan):"
dict for {kind entry} $worst {
  puts $summary [format "  %-7s %6.2f um  %s" $kind [expr {[lindex $entry 0] / double($dbu)}] [lindex $entry 1]]
}
close $summary
puts [exec cat $reports/summary.rpt]
