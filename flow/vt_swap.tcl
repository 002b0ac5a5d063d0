# Last setup repair on the routed database: LVT gates on paths short of the margin take their SLVT twins
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

set reports $flow_dir/vt_swap
file mkdir $reports
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners fast slow
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
read_db $flow_dir/eco.odb
set block [ord::get_db_block]

# The ECO stage times its changes before they are legalized and routed, and the incremental route took 8 to 10 ps
# from the worst paths of runs 16 and 18. This stage reads the routed result with extracted parasitics. A twin has
# the footprint, pins and place of its LVT cell, so no wire changes and the parasitics stay valid after a swap.
read_spef -corner fast $::env(SPEF)
read_spef -corner slow $::env(SPEF)
set ::clock_tree_built 1
read_constraints

# Registers and clock gates keep their masters: a faster register would shorten the scan shift paths, whose hold
# this session does not time.
set margin 10
set log [open $reports/swaps.rpt w]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $log [format "before: worst setup %.1f ps at SS, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold_before]
for {set round 0} {$round < 6} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst >= $margin} {
    break
  }
  report_checks -path_delay max -scenes [get_scenes slow] -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$margin * 1e-12}] -digits 1 > $reports/paths.rpt
  set file [open $reports/paths.rpt r]
  set cells {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+[-\d.]+\s+[-\d.]+ [\^v] (\S+)/\S+ \((\S+)_ASAP7_75t_L\)$} $line -> cell base]
        && ![regexp {^(ICG|DFF|SDF|fakeram)} $base] && ![string match clk* $cell]} {
      dict set cells $cell $base
    }
  }
  close $file
  set swapped {}
  dict for {name base} $cells {
    set cell [get_cells -quiet $name]
    if {[llength $cell] == 1} {
      replace_cell $cell ${base}_ASAP7_75t_SL
      lappend swapped $name $base
    }
  }

  # A round that costs hold below the worst before the stage is taken back whole.
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold < min(0.0, $hold_before)} {
    foreach {name base} $swapped {
      replace_cell [get_cells $name] ${base}_ASAP7_75t_L
    }
    puts $log [format "round %d: %d swaps would leave hold at %.1f ps, taken back" $round [llength $swapped] $hold]
    break
  }
  foreach {name base} $swapped {
    puts $log "round $round: $name ${base}_ASAP7_75t_L to ${base}_ASAP7_75t_SL"
  }
  puts $log [format "round %d: worst setup %.1f ps, %d gates swapped, worst now %.1f ps, hold %.1f ps" \
    $round $worst [expr {[llength $swapped] / 2}] [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold]
  if {[llength $swapped] == 0} {
    break
  }
}
puts $log [format "after: worst setup %.1f ps at SS, worst hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $log
file delete $reports/paths.rpt
puts [exec grep -v ": .* to " $reports/swaps.rpt]

save_stage vt_swap
