# Floorplan: core from the synthesized area, macro row, pins, rows and taps
source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $flow_dir/synth.v
link_design $::env(DESIGN_TOP)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# measured area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected eight memory macros, found [llength $macros]"
}

# core size
# Rows are 0.27 um and the macro pins sit on the 0.048 um M4 tracks, so heights and the core origin step by 2.16 um.
set utilisation $::env(CORE_UTILISATION)
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set step 2.16
set site_width 0.054
set core_height [expr {round(sqrt($core_area / 2.0) / $step) * $step}]
set core_width [expr {round(2.0 * $core_height / $site_width) * $site_width}]
puts [format "cells %.0f um2, macros %.0f um2, utilisation %.2f: core %.0f um2" $cell_area $macro_area $utilisation $core_area]

# macro row
# Pin edges face in pairs across 12 um channels and back-to-back edges are 2 um apart. The 15 kHz group lies west and
# the 30 kHz group east, each with its twiddle memory at its east end, and the clock channel runs between the groups.
# The two 256-bit memories of the 30 kHz pair put about 1,060 pins on the edges of one channel, and at 12 um its mouth
# overflowed at global route and left M4 and M6 violations at the pins of grid30_0 in run 05, so it is 20 um wide.
set pin_channel 12.0
set wide_pin_channel 20.0
set back_gap 2.0
set clock_channel 16.0
set min_column 15.0
proc find_macro {macros pattern index} {
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set name [lindex [lsort -dictionary [dict keys $found]] $index]
  if {$name eq ""} {
    error "no macro [expr {$index + 1}] matching $pattern"
  }
  return [dict get $found $name]
}
set row_plan {}
foreach group {15 30} {
  set memory [expr {$group == 15 ? "grid15" : "grid30"}]
  lappend row_plan [find_macro $macros $memory 0] MY [expr {$group == 30 ? $wide_pin_channel : $pin_channel}]
  lappend row_plan [find_macro $macros $memory 1] R0 $back_gap
  lappend row_plan [find_macro $macros $memory 2] MY $pin_channel
  lappend row_plan [find_macro $macros twiddle$group 0] R0 [expr {$group == 15 ? $clock_channel : 0.0}]
}
set row_width 0.0
foreach {inst orient gap} $row_plan {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu) + $gap}]
}

# The core grows to keep the ingress and combiner columns, never the row's share of it.
if {$core_width < $row_width + 2 * $min_column} {
  set core_width [expr {ceil(($row_width + 2 * $min_column) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_width / 2.0 / $step) * $step}]
  puts [format "core widened to hold the macro row (%.1f um)" $row_width]
}
set margin $step
# Release 2.1 keeps Release 2.0's die, whatever its synthesized area
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  puts [format "die pinned at %.2f x %.2f um" $die_width $die_height]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, macro row %.2f um" $core_width $core_height $die_x1 $die_y1 $row_width]

initialize_floorplan -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# macro placement
set x [expr {$core_x0 + floor(($core_width - $row_width) / 2.0 / $site_width) * $site_width}]
set row_x0 $x
foreach {inst orient gap} $row_plan {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orient
  lassign [$inst getLocation] placed_x placed_y
  puts [format "%-28s %-18s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}]]
  if {$gap == $clock_channel} {
    set channel_x0 [expr {$x + $width}]
  }
  set x [expr {ceil(($x + $width + $gap) / $site_width - 1e-6) * $site_width}]
}
set row_x1 $x

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# keep-outs
# A 1 um halo keeps rows off the macro edges, which also empties the 2 um back-to-back gaps. The clock channel below
# the macro tops gets a soft blockage, so that only the clock trunk, the divider and repair buffers go there.
set halo_x 1.0
set halo_y 1.08
set macro_top [expr {$core_y0 + 84.0}]
set channel_blockage [odb::dbBlockage_create $block [expr {round($channel_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($channel_x0 + $clock_channel) * $dbu)}] [expr {round($macro_top * $dbu)}]]
$channel_blockage setSoft
puts [format "clock channel %.3f to %.3f um" $channel_x0 [expr {$channel_x0 + $clock_channel}]]

# pins by edge
set core_centre [expr {($core_x0 + $core_x1) / 2.0}]
set channel_centre [expr {$channel_x0 + $clock_channel / 2.0}]
set_io_pin_constraint -pin_names {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tready} -region left:*
set_io_pin_constraint -pin_names {egress_data[*] egress_strobe} -region right:*
set_io_pin_constraint -pin_names {frame_strobe symbol_strobe} \
  -region top:[expr {$channel_centre - 4.0}]-[expr {$channel_centre + 4.0}]
set_io_pin_constraint -pin_names {apb_*} -region top:[expr {$core_centre - 30.0}]-[expr {$core_centre + 30.0}]
set_io_pin_constraint -pin_names {clk_fast rst_n scan_mode scan_enable scan_in[*] scan_out[*]} \
  -region bottom:[expr {$channel_x0 + 1.0}]-[expr {$channel_x0 + $clock_channel - 1.0}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# divider
# The divider registers, the bypass muxes and the inverters between them are fixed at the top of the clock channel,
# where the clk_fast trunk ends, so that the divided clocks start from short nets near the centre of their sinks.
set divider_cells {}
set muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\\?/u_(half|quarter)_mux\\?/u_mux$} [$inst getName]]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 2} {
  error "expected the two bypass clock muxes, found [llength $muxes]"
}
foreach mux $muxes {
  set mux_name [$mux getName]
  set chain [list $mux]
  set driver [[[$mux findITerm B1] getNet] getFirstOutput]
  while {1} {
    set inst [$driver getInst]
    lappend chain $inst
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "[$inst getName] between a divider register and $mux_name has [llength $inputs] inputs"
    }
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
  }
  lappend divider_cells {*}[lreverse $chain]
  set select [[[$mux findITerm B2] getNet] getFirstOutput]
  lappend divider_cells [$select getInst]
}
set row_y [expr {ceil(($core_y0 + 84.0 + $halo_y) / 0.27) * 0.27 + 0.27}]
set row ""
foreach found [$block getRows] {
  if {abs([lindex [$found getOrigin] 1] - round($row_y * $dbu)) < 2} {
    set row $found
  }
}
if {$row eq ""} {
  error [format "no row at %.3f um for the divider" $row_y]
}
set x [expr {ceil(($channel_x0 + 2.0) / $site_width) * $site_width}]
foreach inst $divider_cells {
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x * $dbu)}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  puts [format "divider cell %-40s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $row_y]
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $site_width}]
}

report_design_area
save_stage floorplan
