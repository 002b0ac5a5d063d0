# Kit views and checks shared by the OpenROAD stages

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count 4

proc read_views {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  read_views
  read_db $::flow_dir/$stage.odb
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # Clock wires are estimated on M5, which the trunks will use, instead of the kit's thin-layer default.
  set_wire_rc -clock -layer M5
}

# Reads one mode's SDC, the functional one by default, and stops on any object that it names but does not find.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  tee -variable messages [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*(?:not found|matched no|no matching).*$} $messages]
  if {[llength $misses]} {
    error "the SDC names [llength $misses] objects that do not exist"
  }
}

# Fails on endpoints without a clock or a check, and on clocks that reach nothing. An endpoint that the timer calls
# unconstrained but that a set_max_delay bounds (a reset synchronizer or a chain head fed only from an unclocked
# port) is checked against that bound instead, and listed as such. The clock pins of spare registers are tied low
# and left out by name.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
  set file [open $report r]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set faults {}
  set bounded {}
  set spares 0
  set unclocked 0
  foreach line $lines {
    set name [string trim $line]
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
      continue
    }
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $name -> unclocked]} {
      set unclocked_line $line
      continue
    }
    if {[regexp {^spare_\S+/CLK$} $name] && [string match " *" $line]} {
      incr spares
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1 && [string match " *" $line]} {
      set paths [find_timing_paths -to $pins -path_delay max]
      if {[llength $paths] == 1 && [[lindex $paths 0] is_path_delay] && ![[lindex $paths 0] is_unconstrained]} {
        lappend bounded $name
        continue
      }
    }
    lappend faults $line
  }
  if {$unclocked != $spares} {
    lappend faults $unclocked_line
  }
  set file [open $report a]
  foreach name $bounded {
    puts $file "bounded by set_max_delay: $name"
  }
  puts $file "spare register clock pins left out: $spares"
  close $file
  puts "check_constraints: $spares spare register clock pins left out"
  if {[llength $faults]} {
    puts [join $faults "\n"]
    error "check_setup is not clean, see $report"
  }
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
}
