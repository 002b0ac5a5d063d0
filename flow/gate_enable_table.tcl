# Enable setup and hold slack of every clock gate, at one corner (CORNER) in one mode (MODE), from the final database
# and its extracted parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set libs [dict get [dict create slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]

# The spares' gates are tied off and clock nothing.
set test_pins [clock_gate_test_pins $libs]
set block [ord::get_db_block]
set out [open $flow_dir/final/gate_enables_${mode}_$corner.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![dict exists $test_pins [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == ENA"]
  set row [list [$inst getName] $mode $corner]
  foreach delay {max min} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    lappend row [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "untimed"}]
  }
  puts $out [join $row ,]
}
close $out
