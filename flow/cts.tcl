# Clock trees: the divider off the root, memories on the register tree, the fast tree delayed to the divided ones,
# then setup repair at the slow corner
source [file join [file dirname [info script]] common.tcl]
set_thread_count 8

load_stage place
read_constraints
set_parasitics
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set reports $flow_dir/cts
file mkdir $reports

# long wires
# Each memory's read outputs reach the fill, drain and transform registers of their part, which sit up to 300 um
# apart, and the memory model's fixed clock-to-output delay gives timing repair no reason to buffer them. After
# global route such nets lost up to 600 ps in the wire, so every wire over 80 um is buffered before the tree.
estimate_parasitics -placement
repair_design -max_wire_length 80
detailed_placement

proc sta_pin {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# Returns {count min mean max} of the rising-edge clock arrival in ps at the flip-flops of one clock, the divider
# registers left out, with the derates in.
proc clock_arrivals {clock {side max}} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || $inst in $::divider_cells
        || [lmap found [get_property $pin clocks] {get_name $found}] ne [list $clock]} {
      continue
    }
    set time [get_property $pin arrival_${side}_rise]
    if {$time ne ""} {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  if {![llength $times]} {
    error "no clock arrivals for $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [format %.1f [lindex $times 0]] [format %.1f $mean] [format %.1f [lindex $times end]]]
}

proc report_clock_arrivals {file} {
  set out [open $file w]
  puts $out [format "%-12s %-5s %6s %9s %9s %9s" clock side flops "min (ps)" "mean (ps)" "max (ps)"]
  foreach clock {clk_fast clk_half clk_quarter clk_apb} {
    foreach side {max min} {
      puts $out [format "%-12s %-5s %6d %9s %9s %9s" $clock $side {*}[clock_arrivals $clock $side]]
    }
  }
  foreach entry $::memories {
    set pin [sta_pin [[lindex $entry 0] findITerm clk]]
    puts $out [format "memory %-60s max %7.1f min %7.1f" [[lindex $entry 0] getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $out
  puts [exec cat $file]
}

# divider
# Each divided clock leaves its bypass mux. The mux takes the fast clock on A1 and the divider register, through
# whatever single-input cells synthesis and repair put after it, on B1.
set root_net [[$block findBTerm clk_fast] getNet]
set divider_cells {}
set divider_pins {}
foreach clock {clk_half clk_quarter} {
  set mux [sta::sta_to_db_inst [[lindex [get_property [get_clocks $clock] sources] 0] instance]]
  lappend divider_cells $mux
  set driver [[[$mux findITerm B1] getNet] getFirstOutput]
  while {![[[$driver getInst] getMaster] isSequential]} {
    set inst [$driver getInst]
    lappend divider_cells $inst
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "[$inst getName] between the divider and the $clock mux has [llength $inputs] inputs"
    }
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
  }
  set flop [$driver getInst]
  lappend divider_cells $flop
  lappend divider_pins [$mux findITerm A1] [$flop findITerm CLK]
}
foreach iterm $divider_pins {
  if {[$iterm getNet] ne $root_net} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on clk_fast"
  }
}
puts "divider: [lmap inst $divider_cells {$inst getName}]"

# The divider outputs also feed the fast-domain logic that tracks the divided edges, whose hold repair would
# otherwise put buffers between the divider and its mux and so into the divided clocks. Each mux gets an inverter
# of its own on the divider output, and both nets are kept from repair.
foreach clock {clk_half clk_quarter} {
  set mux [sta::sta_to_db_inst [[lindex [get_property [get_clocks $clock] sources] 0] instance]]
  set shared [[$mux findITerm B1] getNet]
  set driver [[$shared getFirstOutput] getInst]
  if {[[$driver getMaster] isSequential]} {
    error "the $clock mux is driven by a register, not by an inverter after the divider"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getMTerm]
    }
  }
  set source [$input getNet]
  set inverter [odb::dbInst_create $block [$driver getMaster] clkinv_$clock]
  set net [odb::dbNet_create $block clknet_divider_$clock]
  [$inverter findITerm [[$input getMTerm] getName]] connect $source
  [$inverter findITerm [$output getName]] connect $net
  [$mux findITerm B1] disconnect
  [$mux findITerm B1] connect $net
  lassign [$mux getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  set divider_cells [lreplace $divider_cells [lsearch $divider_cells $driver] [lsearch $divider_cells $driver] $inverter]
  set_dont_touch [get_nets [list [$source getName] [$net getName]]]
}

# The tree builder would move the muxes to the middle of their sinks and stretch the divider's wires, so the
# divider cells stay where placement put them. Their clock pins leave the tree here and join the root after it.
foreach inst $divider_cells {
  $inst setPlacementStatus FIRM
}
foreach iterm $divider_pins {
  $iterm disconnect
}

# The tree builder puts memories on a tree of their own, clocked ahead of the registers. We take them off and hang
# them on the register tree after.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend memories [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

# tree
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
  -balance_levels -repair_clock_nets -apply_ndr none
foreach inst $divider_cells {
  $inst setPlacementStatus PLACED
}

# root buffer with the divider on its output
set fast_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend fast_loads [sta_pin $iterm]
    set first_load $iterm
  }
}
lassign [[lindex $divider_cells end] getLocation] root_x root_y
set dbu [$block getDefUnits]
insert_buffer -net [get_nets [$root_net getName]] -load_pins $fast_loads -buffer_cell BUFx12_ASAP7_75t_SL \
  -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
  -buffer_name clkbuf_root_clk_fast -net_name clknet_root_clk_fast
set root_out [$first_load getNet]
foreach iterm $divider_pins {
  $iterm connect $root_out
}

# memories
# A grid memory is the only load of its clock gate, so it goes back on the gate's output. A twiddle memory shares its
# gate with the engine's registers and goes on the buffer of that gate's tree nearest to its clock pin.
foreach entry $memories {
  lassign $entry memory target
  lassign [[$memory findITerm clk] getAvgXY] found pin_x pin_y
  set nearest inf
  set stack [list $target]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      # dummy loads of the tree builder drive nothing
      if {$out eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set target $out
      }
      lappend stack $out
    }
  }
  [$memory findITerm clk] connect $target
  puts "memory [$memory getName] clocked from [$target getName]"
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_arrivals $reports/arrival_tree.rpt

# fast tree delayed to the divided ones
# The divided trees start behind the divider register and the mux. We put buffers between the root and the fast tree
# until its mean arrival at the slow corner is within 40 ps of the earlier divided mean.
set divided_mean [expr {min([lindex [clock_arrivals clk_half] 2], [lindex [clock_arrivals clk_quarter] 2])}]
set step 0
while {[lindex [clock_arrivals clk_fast] 2] < $divided_mean - 40 && $step < 8} {
  set loads {}
  foreach iterm [$root_out getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $divider_pins} {
      lappend loads [sta_pin $iterm]
    }
  }
  insert_buffer -net [get_nets [$root_out getName]] -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name clkbuf_delay_${step}_clk_fast -net_name clknet_delay_${step}_clk_fast
  incr step
  puts "fast tree delay buffers $step: fast [clock_arrivals clk_fast], divided mean $divided_mean ps"
}

# memories delayed to their registers
# A memory hangs on its gate output or a buffer of the gate's tree, up to 150 ps ahead of the mean arrival at the
# registers of its clock, which costs its write paths setup and its read paths hold. We put buffers in front of its
# clock pin until it is within 30 ps of that mean.
set index 0
foreach entry $memories {
  set memory [lindex $entry 0]
  set pin [sta_pin [$memory findITerm clk]]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set target [expr {[lindex [clock_arrivals $clock] 2] - 30}]
  set count 0
  while {[get_property $pin arrival_max_rise] < $target && $count < 12} {
    set net [get_nets -of_objects $pin]
    insert_buffer -net $net -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_SL \
      -buffer_name clkbuf_memory_${index}_$count -net_name clknet_memory_${index}_$count
    incr count
  }
  puts [format "memory %s: %d buffers, arrival %.1f ps, %s mean less 30 ps %.1f ps" [$memory getName] $count \
    [get_property $pin arrival_max_rise] $clock $target]
  incr index
}
read_constraints
detailed_placement
estimate_parasitics -placement
report_clock_arrivals $reports/arrival_balanced.rpt
report_worst_slack -max > $reports/before_repair.rpt
report_worst_slack -min >> $reports/before_repair.rpt
report_tns >> $reports/before_repair.rpt

# setup repair
# Hold is repaired in a session of its own at the fast corner. With both corners loaded, the timer gives the
# divided clocks the slow corner's latency up to the divider at the fast corner too, which shows hold misses on
# paths into the divided domains that do not exist and hides some out of them.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage cts

# reports
estimate_parasitics -placement
check_constraints $reports/check_setup.rpt
report_clock_arrivals $reports/arrival_final.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
