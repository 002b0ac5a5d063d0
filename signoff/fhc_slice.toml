include = ["signoff/fhc_slice.limits.toml", "signoff/fhc_slice_common.toml"]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
