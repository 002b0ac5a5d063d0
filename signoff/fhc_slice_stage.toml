# Power of a build before its ECO and final stages, to measure one measure's saving: signoff run with --only power
include = ["signoff/fhc_slice.limits.toml", "signoff/fhc_slice_common.toml"]
name = "fhc_slice-stage"
design = "design.json"

[vars]
flow = "build/flow"
stage = "clock_balance"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
