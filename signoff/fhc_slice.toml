include = ["signoff/fhc_slice.limits.toml", "signoff/fhc_slice_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[extra_bench]]
top = "fhc_slice_corner_tb"
files = ["tests/bench/fhc_slice_corner_tb.sv"]
plusargs = ["+test=replay +case=saturation", "+test=replay +case=half_subframe", "+test=counters"]

# Release 2.1: power recovery, 1.80 mW below Release 2.0's 47.00 mW at TT over test=workload
[[goal]]
figure = "power_mw"
max = 45.20
