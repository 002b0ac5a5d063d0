# Shift-mode constraints on the placed design
source [file join [file dirname [info script]] common.tcl]

load_stage place
read_constraints $::env(SDC_SHIFT)

# True when the clock pin of an instance is driven, through buffers and inverters only, by a clock gate.
proc behind_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
  }
  return 0
}

# True when a net is driven, through buffers and inverters only, by a register or memory behind a clock gate.
proc fed_from_gate {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[behind_gate $inst]} {
      return 1
    }
    # The scan outputs also pass the AND gate that holds them low outside scan mode.
    if {![regexp {^(BUF|INV|HB|AND2)} [[$inst getMaster] getName]]} {
      return 0
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return 0
}

# True when every start point in a pin's fan-in is a register or memory behind a clock gate.
proc fanin_behind_gates {pin} {
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[string first / [get_full_name $start]] < 0} {
      return 0
    }
    if {![behind_gate [sta::sta_to_db_inst [$start instance]]]} {
      return 0
    }
  }
  return 1
}

# OpenSTA passes no edge through a clock gate whose enable is held at 1, so in shift it leaves the registers and
# memories behind the gates unclocked, together with the scan inputs and the data inputs that only they feed, and
# sign-off times them through the gates. Those are counted, and anything else that check_setup reports fails.
set report $flow_dir/place/check_setup_shift.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
set file [open $report r]
set lines [split [string trim [read $file]] "\n"]
close $file
set block [ord::get_db_block]
set gated 0
set faults {}
foreach line $lines {
  if {[regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)\.$} $line]} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[string match " *" $line] && [llength $pin] == 1} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[behind_gate $inst] || ([$iterm getNet] ne "NULL" && [fed_from_gate [$iterm getNet]])
        || [fanin_behind_gates $pin]} {
      incr gated
      continue
    }
  }
  set bterm [$block findBTerm $name]
  if {[string match " *" $line] && $bterm ne "NULL" && [fed_from_gate [$bterm getNet]]} {
    incr gated
    continue
  }
  lappend faults $line
}
puts "shift: $gated pins at or fed from registers and memories behind clock gates are left to sign-off"
if {[llength $faults]} {
  puts [join $faults "\n"]
  error "shift constraints are not clean, see $report"
}
puts "shift constraints: clean"
