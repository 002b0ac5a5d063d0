# Both corners for the stages after placement

# Loads a stage with the slow and fast views, for the stages after placement that repair hold.
proc load_stage_corners {stage} {
  define_corners slow fast
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_db $::flow_dir/$stage.odb
}

# Writes the worst setup and hold slack of each clock at each corner.
proc report_slack_summary {file} {
  set out [open $file w]
  puts $out [format "%-12s %-5s %12s %12s" clock corner "setup (ps)" "hold (ps)"]
  foreach clock {clk_fast clk_half clk_quarter clk_apb} {
    foreach corner {slow fast} {
      set slacks {}
      foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -sort_by_slack -scenes $corner]
        lappend slacks [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
      }
      puts $out [format "%-12s %-5s %12s %12s" $clock $corner {*}$slacks]
    }
  }
  puts $out "instances [llength [[ord::get_db_block] getInsts]]"
  close $out
  puts [exec cat $file]
}
