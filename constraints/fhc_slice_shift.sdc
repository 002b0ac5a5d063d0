# Scan shift mode of fhc_slice (ps, fF)

set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# test clock
# The bypass muxes pass the test clock to the half and quarter trees, so one clock reaches every fronthaul register.
create_clock -name clk_shift -period 10000 [get_ports clk_fast]
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# APB clock
create_clock -name clk_apb -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [get_clocks clk_apb]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds scan mode high, so the bypass muxes select the test clock on clk_fast.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan enable high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_enable]

# clock gates
# With scan enable high every clock gate is open. OpenSTA passes no edge through an ICG cell whose enable is held at 1,
# so the flow's own shift checks leave the registers behind the gates unclocked, while sign-off times them through
# the gates. No clock is defined on the gate outputs, because a generated clock there starts without the latency of
# the tree in front of the gate and showed hold misses of up to 198 ps that do not exist.

source [file join [file dirname [info script]] fhc_slice_electrical.sdc]

# tester budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]
set apb [at_mean_arrival clk_apb]

# Chain 7 holds the APB registers, so its scan ports are timed against the APB clock.
set test_inputs [get_ports {rst_n frame_strobe symbol_strobe s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {s_axis_tready egress_data[*] egress_strobe
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$shift -max 3000 $test_inputs
set_input_delay {*}$shift -min 0 $test_inputs
set_output_delay {*}$shift -max 3000 $test_outputs
set_output_delay {*}$shift -min 0 $test_outputs

set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb -max 3000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB crossings
# The APB clock stays asynchronous in shift. Crossings go through synchronizers or held handshakes, so each path is bounded
# by one test clock period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_shift]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_shift] -to [get_clocks clk_apb]
# Hold is not checked across the asynchronous boundary, since the capturing edge has no fixed relation to the launch.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_shift]
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks clk_apb]

# scan flop data inputs
# Shift holds scan enable high, so every scan flop loads its scan input and never captures D. The paths into D are
# not timed in this mode. The scan shift simulation of the final netlist (make check-scan-chains) shifts every chain
# with scan enable high and checks each bit, which would fail if a flop took D.
# The APB registers keep their D paths, which carry the bounded APB crossings.
set apb_flops {}
foreach cell [all_registers -clock [get_clocks clk_apb] -cells] {
  dict set apb_flops [get_full_name $cell] 1
}
set shift_data {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDFH*"] {
  if {![dict exists $apb_flops [get_full_name $cell]]} {
    lappend shift_data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
set_false_path -from [get_clocks clk_shift] -to $shift_data
