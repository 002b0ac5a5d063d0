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
