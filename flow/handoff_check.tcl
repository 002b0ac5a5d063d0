# Liberty model against the full design at one corner: setup, hold and clock-to-output at every port of clk_fast and clk_apb
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set side $::env(SIDE)
set top $::env(DESIGN_TOP)
set work_dir $::env(HANDOFF_WORK)
set model $::env(HANDOFF_DIR)/${top}_$kit_corner.lib
set netlist $::env(HANDOFF_DIR)/$top.v
set figures_file $work_dir/check_${side}_$corner.txt
set tolerance 2.0

# Only clocks defined on ports have arcs in the model, so the divided clocks' ports are left out.
set port_clocks {clk_fast clk_apb}

if {$side eq "flat"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $flow_dir/final.odb

  # The view SDC without its port budgets, which count from a register's clock pin that the model does not have.
  set file [open $::env(VIEW_SDC) r]
  set text [read $file]
  close $file
  set file [open $work_dir/check_flat.sdc w]
  puts $file [regsub -all -line {^set_(input|output)_delay .*$} $text ""]
  close $file
  set ::clock_tree_built 1
  read_constraints $work_dir/check_flat.sdc

  # The load is set before the SPEF is read, because OpenSTA times a later load wrongly until the SPEF is read again.
  set_load 10 [all_outputs]
  read_spef $flow_dir/final.spef

  # write_timing_model leaves out the derates, so the figures are compared without them.
  unset_timing_derate
} else {
  foreach path [list $model $netlist $work_dir/check_flat_$corner.txt] {
    if {![file exists $path]} {
      error "missing $path"
    }
  }
  read_lef [lindex $::env(LEF_FILES) 0]
  read_lef $::env(HANDOFF_DIR)/$top.lef
  read_liberty $model

  # wrapper with the block's ports, from the header of the hand-off netlist
  set file [open $netlist r]
  set header [read $file 200000]
  close $file
  if {![regexp "module $top \\((\[^)\]*)\\);" $header -> ports]} {
    error "no module header in $netlist"
  }
  set declarations [join [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $header] "\n"]
  set connections {}
  foreach port [split [string map {" " "" "\n" ""} $ports] ","] {
    lappend connections ".$port\($port\)"
  }
  set file [open $work_dir/check_wrapper.v w]
  puts $file "module ${top}_wrapper ($ports);\n$declarations\n  $top u_block ([join $connections {, }]);\nendmodule"
  close $file
  read_verilog $work_dir/check_wrapper.v
  link_design ${top}_wrapper

  create_clock -name clk_fast -period $::env(FAST_PERIOD_PS) [get_ports clk_fast]
  create_clock -name clk_apb -period 10000 [get_ports apb_pclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_enable}]
  set_load 10 [all_outputs]
}

# The same port delays on both sides, against each port's clock at the port: APB ports on clk_apb, the rest on clk_fast.
set apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk_fast apb_pclk}} {
    lappend inputs $name
  }
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
proc on_apb {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
foreach name $inputs {
  set_input_delay 0 -clock [expr {[on_apb $name $apb_inputs] ? "clk_apb" : "clk_fast"}] [get_ports $name]
}
foreach name $outputs {
  set_output_delay 0 -clock [expr {[on_apb $name $apb_outputs] ? "clk_apb" : "clk_fast"}] [get_ports $name]
}

# Figures as write_timing_model forms them: setup is data arrival less capture latency plus the setup time, hold
# is capture latency less data arrival plus the hold time, and clock-to-output is the arrival after the launching edge.
set figures {}
foreach name $inputs {
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports $name] -to [get_clocks $port_clocks] -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    set arrival [[$end path] arrival]
    set latency [$end target_clk_delay]
    set margin [$end margin]
    set value [expr {$delay eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
    dict set figures "$name [expr {$delay eq "max" ? "setup" : "hold"}]" [sta::time_sta_ui $value]
  }
}
foreach name $outputs {
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_clocks $port_clocks] -to [get_ports $name] -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      continue
    }
    set path [[lindex $ends 0] path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path start_path] tag] -> clock mark]} {
      error "no launching clock edge on the path to $name: [[$path start_path] tag]"
    }
    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    dict set figures "$name clock_to_output_$delay" [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
  }
}

set file [open $figures_file w]
dict for {key value} $figures {
  puts $file [format "%s %.2f" $key $value]
}
close $file
puts "$side, $corner corner: [dict size $figures] figures in $figures_file"

# comparison, on the model side
if {$side eq "model"} {
  set flat {}
  set file [open $work_dir/check_flat_$corner.txt r]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set flat "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
  }
  close $file
  set misses 0
  set worst 0.0
  dict for {key flat_value} $flat {
    if {![dict exists $figures $key]} {
      puts "missing in the model: $key (flat $flat_value ps)"
      incr misses
      continue
    }
    set difference [expr {[dict get $figures $key] - $flat_value}]
    set worst [expr {max($worst, abs($difference))}]
    if {abs($difference) > $tolerance} {
      puts [format "over %.1f ps: %s flat %.2f model %.2f" $tolerance $key $flat_value [dict get $figures $key]]
      incr misses
    }
  }
  # The full design's search finds no early path for some APB ports, so those model figures stay unchecked.
  set unchecked 0
  dict for {key value} $figures {
    if {![dict exists $flat $key]} {
      incr unchecked
    }
  }
  if {![dict size $flat]} {
    error "no figures from the full design"
  }
  set verdict [expr {$misses ? "FAIL" : "PASS"}]
  puts [format "HANDOFF MODEL %s: %s, %d figures of the full design, %d misses, largest difference %.2f ps, %d model figures unchecked" \
    $verdict $kit_corner [dict size $flat] $misses $worst $unchecked]
  if {$misses} {
    exit 1
  }
}
