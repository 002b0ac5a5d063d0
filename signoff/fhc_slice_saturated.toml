# Release 1.4: STATUS.SATURATED built from spare cells on Release 1.3's routed database, metal and vias alone
include = ["signoff/fhc_slice.limits.toml", "signoff/fhc_slice_common.toml"]
# A variant of fhc_slice, so that its record and work folder are its own: the change takes the excepted endpoints
# from 10,045 to 10,050, a count that the record holds exactly, so one row of runs/signoff.csv can't serve both.
name = "fhc_slice-saturated"
design = "build/eco/saturated/copy/design.json"

[vars]
base = "build/flow"
eco = "build/eco/saturated"

[files]
synth = "$eco/synth/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

[[extra_bench]]
top = "fhc_slice_corner_tb"
files = ["$eco/copy/tests/bench/fhc_slice_corner_tb.sv"]
plusargs = ["+test=replay +case=saturation", "+test=replay +case=half_subframe", "+test=counters"]

[frozen]
start = "$base/final.odb"
keep = ["base_layers"]
reason = "a metal-only change: spare cells are connected by eco/saturated/changes.txt and every cell, fill included, keeps its master and place"

# The crossing check names a register by its instance, and a spare keeps its own: spare_i11_dffhqn_0 builds
# u_combiner.saturated.
[[crossing]]
scheme = "synchroniser"
from = ["spare_i11_dffhqn_0"]
reason = "the sticky saturation bit, a quarter-domain level that only rst_n clears, read over APB through a two-stage synchronizer"

# metal only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the change list names, and no other
[[goal]]
figure = "nets_rerouted"
max = 34
