# Worst setup and hold slack for each ordered pair of the synchronous clocks, at one corner (CORNER), from the
# final database and its extracted parasitics
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_constraints

set out [open $flow_dir/final/crossings_$corner.txt w]
foreach launch {clk_fast clk_half clk_quarter} {
  foreach capture {clk_fast clk_half clk_quarter} {
    if {$launch eq $capture} {
      continue
    }
    set row [list $launch $capture $corner]
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
      lappend row [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "no path"}]
    }
    puts $out [join $row ,]
  }
}
close $out
