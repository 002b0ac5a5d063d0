# Shift-mode constraints on the placed design
source [file join [file dirname [info script]] common.tcl]

load_stage place
read_constraints $::env(SDC_SHIFT)
check_constraints $flow_dir/place/check_setup_shift.rpt
puts "shift constraints: clean"
