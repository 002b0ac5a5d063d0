include = "signoff/fhc_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhc_slice_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds both scan inputs at 0"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, each taken by a two-stage reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs only reach scan-mux inputs that scan_enable = 0 deselects in functional operation"

[[extra_bench]]
top = "fhc_slice_corner_tb"
files = ["tests/bench/fhc_slice_corner_tb.sv"]
plusargs = ["+test=replay +case=saturation", "+test=replay +case=half_subframe", "+test=counters"]

[[coverage.exclude]]
module = "nco_sine_rom"
text = ["default: value = 15'd0;"]
reason = "nco_mixer forms the index as r or 512 - r with r below 512, so it never exceeds 512 and no input reaches the default item"
