# Port drivers, loads and derates, shared by every mode

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their own arcs take 10% each way.
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# clock slew
# Clock pins are held to 60 ps in every mode and at every corner, the sign-off limit at the typical corner, so that
# the tree builder and the repairs aim at it.
set_max_transition 60 -clock_path [all_clocks]
