# Liberty model of the block at one corner, and the mean clock arrival of each clock at its registers
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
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
read_constraints $::env(VIEW_SDC)

# A driving cell would enter every arc, and a port load every clock-to-output figure, so the session must hold neither.
set loaded_sdc $work_dir/view_loaded_$corner.sdc
write_sdc $loaded_sdc
set file [open $loaded_sdc r]
set loaded [read $file]
close $file
if {[regexp -line {^\s*(?:set_driving_cell|set_load) .*$} $loaded line]} {
  error "the view SDC still sets a port driver or load: $line"
}

set top $::env(DESIGN_TOP)
write_timing_model -library_name ${top}_$kit_corner -cell_name $top $handoff_dir/${top}_$kit_corner.lib

# mean, earliest and latest arrival at the registers of each clock
set out [open $work_dir/clock_arrival_$corner.txt w]
foreach clock {clk_fast clk_half clk_quarter clk_apb} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {scene time} $corners {
      lappend times $time
    }
  }
  puts $out [format "%s %s %d %.1f %.1f %.1f" $clock $corner [dict size $pins] \
    [mean_clock_arrival $clock] \
    [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
}
close $out
puts [exec cat $work_dir/clock_arrival_$corner.txt]
