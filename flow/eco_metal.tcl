# Metal-only ECO on the routed final database: pins reconnected from a change list, spare cells in place of new ones
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# base check
# The base must be the released database and its netlist, as the hand-off manifest gives their checksums. The GDS
# is not compared, because KLayout writes the date into it.
set file [open $::env(ECO_MANIFEST) r]
set manifest [read $file]
close $file
set base_sums {}
if {[regexp -line {^# from final\.odb ([0-9a-f]{64})$} $manifest -> sum]} {
  dict set base_sums $::env(ECO_BASE) $sum
}
if {[regexp -line "^$::env(DESIGN_TOP)\\.v \\d+ (\[0-9a-f\]{64})\$" $manifest -> sum]} {
  dict set base_sums [file join [file dirname $::env(ECO_BASE)] final.v] $sum
}
if {[dict size $base_sums] != 2} {
  error "$::env(ECO_MANIFEST) gives no checksum of final.odb or of $::env(DESIGN_TOP).v"
}
set base_report {}
dict for {path expected} $base_sums {
  set found [lindex [exec sha256sum $path] 0]
  if {$found ne $expected} {
    error "base $path has sha256 $found, not $expected as $::env(ECO_MANIFEST) gives"
  }
  lappend base_report "base $path: sha256 $found as $::env(ECO_MANIFEST) gives"
}
puts [join $base_report "\n"]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# change list
# Words are split on white space and never read as Tcl lists, since instance names hold backslashes.
set changes {}
set file [open $::env(ECO_CHANGES) r]
set number 0
foreach text [split [read $file] "\n"] {
  incr number
  regsub {#.*$} $text {} text
  set words [regexp -all -inline {\S+} $text]
  if {[llength $words]} {
    lappend changes [list $number $words]
  }
}
close $file

# checks before any edit
set faults {}
proc fault {number message} {
  lappend ::faults "line $number: $message"
}

proc find_instance {number name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fault $number "no instance $name"
  }
  return $inst
}

proc find_pin {number inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    fault $number "[$inst getName] ([[$inst getMaster] getName]) has no pin $name"
  } elseif {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fault $number "[$inst getName]/$name is a supply pin"
    set iterm NULL
  }
  return $iterm
}

proc is_spare_net {net} {
  if {![string match spare_* [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# The list is played on copies of the connections it touches: the net of each pin, and the pins of each net with
# their directions.
proc current_net {key iterm} {
  if {![dict exists $::pin_nets $key]} {
    dict set ::pin_nets $key [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  }
  return [dict get $::pin_nets $key]
}

proc pins_of {name} {
  if {![dict exists $::net_pins $name]} {
    set pins {}
    foreach iterm [[$::block findNet $name] getITerms] {
      dict set pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] [[$iterm getMTerm] getIoType]
    }
    dict set ::net_pins $name $pins
  }
  return [dict get $::net_pins $name]
}

set word_counts {create_net 2 connect 4 disconnect 4}
set pin_nets {}
set net_pins {}
set released {}
foreach change $changes {
  lassign $change number words
  lassign $words verb first second third
  if {![dict exists $word_counts $verb]} {
    if {$verb ni {move resize replace remove}} {
      fault $number "unknown change $verb"
    } elseif {[find_instance $number $first] ne "NULL"} {
      if {[string match spare_* $first]} {
        fault $number "$verb $first: a metal-only ECO keeps every cell, spares too, at its master and place"
      } else {
        fault $number "$verb $first: $first is a functional cell, whose pins alone may be connected or disconnected"
      }
    }
    continue
  }
  if {[llength $words] != [dict get $word_counts $verb]} {
    fault $number "$verb takes [expr {[dict get $word_counts $verb] - 1}] names"
    continue
  }

  if {$verb eq "create_net"} {
    if {[$block findNet $first] ne "NULL" || [dict exists $net_pins $first]} {
      fault $number "net $first exists already"
    } else {
      dict set net_pins $first {}
    }
    continue
  }

  set inst [find_instance $number $first]
  if {$inst eq "NULL" || [set iterm [find_pin $number $inst $second]] eq "NULL"} {
    continue
  }
  set net [$block findNet $third]
  if {$net eq "NULL" && ![dict exists $net_pins $third]} {
    fault $number "no net $third"
    continue
  }

  # odb refuses to connect or disconnect a pin of a dont_touch instance or net (ODB-0369, ODB-0370, ODB-0372).
  # Spares and their tie nets are released for the edits and held again after them; any other is a fault.
  if {[$inst isDoNotTouch] && $inst ni $released} {
    if {[string match spare_* $first]} {
      lappend released $inst
    } else {
      fault $number "$first is dont_touch and not a spare"
    }
  }
  if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $released} {
    if {[is_spare_net $net]} {
      lappend released $net
    } else {
      fault $number "net $third is dont_touch and not a spare tie net"
    }
  }

  set key [list $first $second]
  set current [current_net $key $iterm]
  set pins [pins_of $third]
  if {$verb eq "disconnect"} {
    if {$current ne $third} {
      fault $number "$first/$second is not on $third"
      continue
    }
    dict unset pins $key
    dict set pin_nets $key ""
  } else {
    if {$current ne ""} {
      fault $number "$first/$second is on $current: disconnect it first"
      continue
    }
    dict set pins $key [[$iterm getMTerm] getIoType]
    dict set pin_nets $key $third
  }
  dict set net_pins $third $pins
}

dict for {name pins} $net_pins {
  set drivers [llength [lsearch -all [dict values $pins] OUTPUT]]
  set loads [llength [lsearch -all [dict values $pins] INPUT]]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
  }
  if {$drivers > 1} {
    lappend faults "net $name: $drivers drivers after the edits"
  } elseif {$drivers == 0 && $loads > 0} {
    lappend faults "net $name: $loads load pins and no driver after the edits"
  }
}

if {[llength $faults]} {
  puts [join $faults "\n"]
  error "$::env(ECO_CHANGES): [llength $faults] faults, nothing edited"
}

# cells before the edits
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The designed trees keep their upper levels on M5 to M7.
set clock_layers [dict get {builder M4-M7 designed M5-M7} $::env(CLOCK_TREE)]
set_routing_layers -signal M2-M7 -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
global_route -start_incremental

# edits
foreach object $released {
  $object setDoNotTouch 0
}
set log [open $eco_dir/changes.rpt w]
puts $log [join $base_report "\n"]
foreach change $changes {
  lassign $change number words
  lassign $words verb first second third
  switch $verb {
    create_net {
      odb::dbNet_create $block $first
      set text "net $first created"
    }
    connect {
      [[$block findInst $first] findITerm $second] connect [$block findNet $third]
      set text "$first/$second connected to $third"
    }
    disconnect {
      [[$block findInst $first] findITerm $second] disconnect
      set text "$first/$second disconnected from $third"
    }
  }
  puts $log "line $number: $text"
  puts "edit, line $number: $text"
}
foreach object $released {
  $object setDoNotTouch 1
  puts $log "dont_touch held again on [$object getName]"
}

# Each net that the list names loses its wires, so the detailed router takes it up again.
set touched [dict keys $net_pins]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $log "nets routed again: [llength $touched]"
global_route -end_incremental -allow_congestion

# routing
# The detailed router can stop with DRT-1231 (a pin without access point) on a net that the list does not touch.
# That net's wires are taken up as well and the route is run again, twice at most.
for {set attempt 1} {1} {incr attempt} {
  set route_log $eco_dir/detailed_route_$attempt.log
  set command [list detailed_route -or_seed 42 -output_drc $eco_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
  if {![catch {tee -file $route_log $command} message]} {
    break
  }
  set file [open $route_log r]
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$message ne "DRT-1231" || $attempt == 3 || ![llength $pins]} {
    close $log
    error $message
  }
  foreach {line pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> owner term
    if {$owner eq "PIN"} {
      set net [[$block findBTerm $term] getNet]
    } else {
      set net [[[$block findInst $owner] findITerm $term] getNet]
    }
    if {$net ne "NULL" && [set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      puts $log "DRT-1231 at $pin: wires of [$net getName] taken up"
    }
  }
}

# metal only
set changed {}
set found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend changed "$name added"
    continue
  }
  incr found
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name moved or resized"
  }
}
if {$found < [dict size $cells]} {
  lappend changed "[expr {[dict size $cells] - $found}] cells removed"
}
if {[llength $changed]} {
  close $log
  error "the ECO changed cells: [join [lrange $changed 0 9] {, }]"
}
puts $log "cells added, removed, moved or resized: 0"
set file [open $eco_dir/route_drc.rpt r]
puts $log "violations left by the detailed router: [regexp -all {violation type} [read $file]]"
close $file
close $log

# The database and DEF are written before extraction, which drops the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
