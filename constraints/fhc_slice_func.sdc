# Functional mode of fhc_slice (ps, fF)

set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# fast clock
create_clock -name clk_fast -period 904.224 [get_ports clk_fast]
set_clock_uncertainty -setup 27.127 [get_clocks clk_fast]
set_clock_uncertainty -hold 8 [get_clocks clk_fast]

# Divided clocks are defined on the bypass mux outputs, not on the divider registers, which the tree builder can't take.
create_generated_clock -name clk_half -source [get_ports clk_fast] -divide_by 2 \
  [get_pins u_clock_reset/u_half_mux/u_mux/Y]
set_clock_uncertainty -setup 54.254 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

create_generated_clock -name clk_quarter -source [get_ports clk_fast] -divide_by 4 \
  [get_pins u_clock_reset/u_quarter_mux/u_mux/Y]
set_clock_uncertainty -setup 108.507 [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [get_clocks clk_quarter]

# APB clock
create_clock -name clk_apb -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [get_clocks clk_apb]

if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional operation holds both scan inputs low, so the bypass muxes pass the divider outputs.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional operation, so the scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] fhc_slice_electrical.sdc]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set fast [at_mean_arrival clk_fast]
set quarter [at_mean_arrival clk_quarter]
set apb [at_mean_arrival clk_apb]

# west: ingress stream
set ingress [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$quarter -max 1600 $ingress
set_input_delay {*}$quarter -min 0 $ingress
set_output_delay {*}$quarter -max 1600 [get_ports s_axis_tready]
set_output_delay {*}$quarter -min 0 [get_ports s_axis_tready]

# east: egress to the CPRI framer
set egress [get_ports {egress_data[*] egress_strobe}]
set_output_delay {*}$quarter -max 1800 $egress
set_output_delay {*}$quarter -min 0 $egress

# north: strobes
set_input_delay {*}$fast -max 400 [get_ports frame_strobe]
set_input_delay {*}$fast -min 0 [get_ports frame_strobe]
set_input_delay {*}$quarter -max 1450 [get_ports symbol_strobe]
set_input_delay {*}$quarter -min 0 [get_ports symbol_strobe]

# north: APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# Both resets may change at any time and are synchronized in each domain, assertion and release. They get no input
# budget, only a bound to the synchronizers' first stage of one period of the capturing clock, and no hold check.
set_max_delay 904.224 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# south: scan inputs
# The scan inputs only reach scan-mux inputs that scan_enable = 0 deselects in functional operation, so they carry no
# budget here. They are still bounded so that no chain head is left untimed, and hold is not checked.
set fronthaul_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_max_delay 904.224 -ignore_clock_latency -from $fronthaul_scan
set_false_path -hold -from $fronthaul_scan
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[7]}]
set_false_path -hold -from [get_ports {scan_in[7]}]

# Crossings among the fast, half and quarter clocks need no exception: the divider fixes their edges.

# APB crossings
# APB is asynchronous to the fronthaul clocks. Every crossing goes through a synchronizer or a handshake whose data is held
# until acknowledged, so each path is bounded by one period of the capturing clock and has no hold check.
foreach {clock period} {clk_fast 904.224 clk_half 1808.448 clk_quarter 3616.896} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks $clock]
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks clk_apb]
}
# Hold is not checked across the asynchronous boundary, since the capturing edge has no fixed relation to the launch.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_fast clk_half clk_quarter}]
set_false_path -hold -from [get_clocks {clk_fast clk_half clk_quarter}] -to [get_clocks clk_apb]
