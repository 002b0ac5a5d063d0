# Metal-only ECO trial on the routed final database: same limits, with only the base layers frozen
include = ["signoff/fhc_slice.limits.toml", "signoff/fhc_slice_common.toml"]
name = "fhc_slice"
design = "design.json"

[vars]
base = "build/flow"
trial = "build/eco_metal/trial"

[files]
synth = "$base/synth.v"
odb = "$trial/final.odb"
gds = "$trial/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["base_layers"]
reason = "a metal-only change: spare cells are reconnected and every cell, fill included, keeps its master and place"

[[extra_bench]]
top = "fhc_slice_corner_tb"
files = ["tests/bench/fhc_slice_corner_tb.sv"]
plusargs = ["+test=replay +case=saturation", "+test=replay +case=half_subframe", "+test=counters"]
