name,figure,value
fhc_slice,bench_cycles,196308
fhc_slice,bench_first_strobe_fast_cycles,2308
fhc_slice,bench_quarter_cycles_per_word,9
fhc_slice,cell_area_um2,10267.8
fhc_slice,core_area_um2,40646.7
fhc_slice,die_area_um2,42512.9
fhc_slice,excepted_endpoints,9990
fhc_slice,exceptions,21
fhc_slice,hold_slack_ns,0.000458
fhc_slice,max_delays_ns,16.3296
fhc_slice,period_ns,0.904224
fhc_slice,power_mw,43.7154
fhc_slice,setup_slack_ns,0.010665
fhc_slice,synth_cells,64266
fhc_slice,timed_endpoints,31383
fhc_slice,wire_length_um,740950
fhc_slice-saturated,bench_cycles,196308
fhc_slice-saturated,bench_first_strobe_fast_cycles,2308
fhc_slice-saturated,bench_quarter_cycles_per_word,9
fhc_slice-saturated,cell_area_um2,10650.3
fhc_slice-saturated,core_area_um2,40646.7
fhc_slice-saturated,die_area_um2,42512.9
fhc_slice-saturated,excepted_endpoints,10050
fhc_slice-saturated,exceptions,21
fhc_slice-saturated,hold_slack_ns,0.000992
fhc_slice-saturated,max_delays_ns,16.3296
fhc_slice-saturated,period_ns,0.904224
fhc_slice-saturated,power_mw,46.4803
fhc_slice-saturated,setup_slack_ns,0.001802
fhc_slice-saturated,synth_cells,68850
fhc_slice-saturated,timed_endpoints,31055
fhc_slice-saturated,wire_length_um,729296
