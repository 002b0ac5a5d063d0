# Scan flop swap after the floorplan
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

load_stage floorplan
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable]
  [$block findBTerm scan_enable] connect $scan_enable
}

# The divider registers make the divided clocks, so they stay plain flops and the bypass muxes carry shift.
set divider {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_mux] -filter "name == B1"] {
  foreach start [get_fanin -to $pin -startpoints_only -only_cells] {
    dict set divider [[sta::sta_to_db_inst $start] getName] 1
  }
}
puts "divider registers: [dict keys $divider]"

# DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, with D, CLK and QN kept.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $master_name -> drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      incr kept
      puts "not swapped: [$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  if {[dict exists $divider $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, $kept kept"

# clock gates
# Synthesis ties each gate's test enable low. Shift mode must clock every scan flop, so the test enable pin of every
# integrated clock gate, as the Liberty views name the cells and pins, joins scan_enable.
set test_pins [clock_gate_test_pins $::env(SLOW_LIBS)]
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $test_pins $master_name]} {
    continue
  }
  set iterm [$inst findITerm [dict get $test_pins $master_name]]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $scan_enable
  incr gates
}
puts "clock gates: $gates test enables on scan_enable"

save_stage scan
