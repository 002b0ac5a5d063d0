# fhc_slice

`fhc_slice` is the downlink split-7.2-to-CPRI numerology converter slice of a fronthaul gateway. It takes
O-RAN U-plane sections for two 20 MHz antenna-carriers on a 64-bit AXI4-Stream port, builds a 30 kHz and a
15 kHz frequency grid for each, transforms them with a 1024-point and a 512-point inverse FFT, adds cyclic
prefix and phase rotation, interpolates and shifts the 15 kHz part, and sends one 64-bit CPRI word every 9
quarter-rate cycles. It is built on ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![routed layout of run 16, cells coloured by unit, spare cells in magenta](runs/final_layout.png)

**Status: signed off, Release 1.4 (`STATUS.SATURATED` made in the metal layers alone on Release 1.3's
layout).** The release layout is run 16's (Release 1.3) with the change in `eco/`: the patch
`eco/saturated/saturated.patch` adds the bit to a copy of the RTL, model and bench, and the change list
`eco/saturated/changes.txt` builds it from 19 spare cells of three islands, so every cell and the fill keep
their masters and places and the sixteen slices keep their front-end masks. The release run (run 17,
`runs/17_saturated.rst`) is `make signoff` of the release commit bff5261 in a clean clone that had rebuilt
Release 1.3 from the RTL with the checksums of its manifest. It exited 0 after 2 hours 5 minutes: the base's
sign-off ended in SIGNOFF PASS (29 checks, `lock` and `record` among them) and its own checks passed; the ECO
stage checked the base's checksums and routed the list's 34 nets again; the ECO's sign-off
(`signoff/fhc_slice_saturated.toml`, the variant `fhc_slice-saturated`) ended in SIGNOFF PASS with 30 checks,
among them `frozen` (no cell added, removed, resized or moved), `equiv` and `rtl` against the copy's RTL,
`gatesim` with the new bench run on both netlists, `crossings` with the new synchronizer, `drc`, `lvs`,
`routing` and `record` (setup +1.8 ps at SS, hold +0.99 ps at FF); and `make own-checks-saturated` exited 0 with
every clock window, the clock slew, the scan chains (the five ECO registers listed apart) and the spare check.
`signoff run --release` of the ECO's configuration on the same database ended in SIGNOFF PASS with 30 checks.
The new bench run fails on Release 1.3's netlists, and `equiv` fails on a list with one wrong connection. The
pictures in `runs/` are run 16's, since the change moves no cell, and `runs/17_saturated.png` shows the change.

**RTL freeze** was declared at commit 6845080. The four-state reset check was the reason for one change
after it (ab45b9d): the divider registers now drive only their clock multiplexers, and the divider stops in
a long reset so that the ports close from power-up. Releases 1.2 and 1.3 change no RTL. Release 1.4's change
is the patch in `eco/`, and `rtl/` stays Release 1.3's so that make still rebuilds Release 1.3's layout.

## Targets and results

Figures from sign-off name its run; the flow's own figures name the run record in `runs/`. Memory paths rest on the
typical-only memory views and are estimates. Run 17 is Release 1.4's layout (run 16 with the change in `eco/`,
signed off by the ECO's configuration), run 16 was the release run of Release 1.3, run 15 that of Release 1.2
and run 10 that of Releases 1.0 and 1.1.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 9 quarter cycles a word | 9 | sign-off `bench`, run 17 | met |
| `STATUS.SATURATED` | set by a limited value of a word that leaves, by nothing else; cleared by `rst_n` alone | bench run `saturated` passes on the copy's RTL, synthesized and routed netlists, and fails on Release 1.3's | sign-off `bench` and `gatesim`, run 17 | met |
| Egress strobe after the frame strobe | one fixed fast edge | E0 + 2308 in all release phases, on the RTL and at gate level | bench runs `reset_phase`; `make reset-phase-gl` on run 16's routed netlist | met |
| Bench, gate-level simulation | every run passes | 11 bench and 3 corner runs on RTL, 22 of 22 on the synthesized and routed netlists (run 16: 20 of 20) | sign-off run 17 | met |
| Coverage | 90% of lines and branches | 99.8% and 99.4% of the copy's RTL (99.8% and 99.3% by the main bench alone) | sign-off `coverage`, run 17 | met |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 90.0% | sign-off `mutants`, run 17 | met |
| Setup, slow corner | slack >= 0 | +1.8 ps at SS (run 16: +1.8 ps) | sign-off `slack`, run 17 | met |
| Hold, all corners and modes | slack >= 0 | +0.99 ps at FF (run 16: +0.94 ps) | sign-off `slack`, run 17 | met |
| Clock-pin slew | 60 ps at TT | 30.0 ps at most on 8,946 clock pins (run 16: 30.0 ps on 8,941) | sign-off `clocks`, run 17 | met |
| Clock-tree slew, every pin | 60 ps in both modes at SS, TT and FF | 43.0 ps at SS, 39.7 ps at TT, 38.6 ps at FF on 11,563 pins, none over (run 16: the same on 11,558 pins; run 10: 172.2 ps, 94 pins over) | `make own-checks-saturated` on run 17's database (`runs/17_saturated.rst`) | met |
| Data slew and capacitance | Liberty limits (320 ps at SS) | none over, worst 303.1 ps at SS | sign-off `electrical`, run 17 | met |
| Shift-mode bounds | every path bounded | pass | sign-off `constrained`, run 17 | met |
| Size | at most 138,000 cells (about 69,000 planned) | 68,977 synthesized, 70,596 placed, 1,326 spares, 81,036 after routing with the spares (fill cells not counted) | sign-off `size` and `placement`, run 16 | met |
| Starting utilization | 54% | 55.86% placed without the spares, 56.34% with them | `make check-utilisation` on run 16's spare database | met |
| Outline | about 2:1, die 41,000 to 44,000 um2 | core 285.1 x 142.6 um, die 289.44 x 146.88 um (42,513 um2) | run 16 floorplan (the same since run 06) | met |
| SLVT share | at most 28% of cells | 10.6% routed | `make check-slvt`, runs 16 and 17 | met |
| Global-route overflow | none | 0 in the global route that the router follows; an overflow of 102 (101 on M6) in an intermediate route of the repair, gone in the next (`runs/16_spares.rst`) | run 16 | met |
| Router violations | none | 0 | sign-off `routing`, run 17 | met |
| Insertion delay | fast 350 ps, divided 420 ps; leaves fast 320 to 350, divided 350 to 400 ps at SS | fast 325.7 to 346.2 ps, half 354.8 to 393.1 ps, quarter 366.7 to 398.5 ps at SS (run 16: half from 354.7 ps, the rest the same) | `make check-clock-tree-slow` on run 17's database | met |
| Clock skew in each tree and across crossings | 80 ps | crossings within 68.3 ps at SS and 38.6 ps at FF, trees within 38.3 ps at SS (run 16: the same crossings) | `make check-clock-tree-slow` and `-fast` on run 17's database | met |
| 30 kHz latency, memory read to port | at most 4 quarter cycles | 3.5 to 4.0 | `make check-latency` on the RTL of ab45b9d | met on RTL |
| Static IR drop | 3% per rail | 0.55% (3.9 mV) on VDD, 0.57% (4.0 mV) on VSS | sign-off `ir`, run 17 | met (memory power from its stated figure, an estimate) |
| LVS, DRC | clean | LVS clean, DRC deck clean (memories as black boxes) | sign-off run 17 | met |
| No unknown control output after reset | none | none in 6,024 sampled fast cycles after power-up and after a second reset | `make check-reset-x` on the RTL of ab45b9d | met on RTL |
| Frame and subframe boundaries | every word as the model | 311,900 words of one frame and the start of the next match | `make long-run` (`runs/long_run.rst`) | met on RTL |
| Scan chains | 8 chains shift in the netlist | 8 chains, 8,939 flops, every bit after exactly its chain length; the five ECO registers on no chain, listed apart, and 153 unused spare scan flops left out | `make check-scan-chains` on run 17's routed netlist | met (the ECO registers are not scan-tested) |
| Crossing table | every cell >= 0 | every cell non-negative; tightest hold now half to quarter, the new path (+63.8 ps at SS, +25.3 ps at FF), tightest setup quarter to fast (+47.7 ps at SS) | `runs/crossing_table_saturated.rst`, run 17 | met |
| Power | recorded | 46.48 mW at TT over the workload bench, 35.0 mW of it in the memories (run 16: 46.48 mW) | sign-off `power`, run 17, within `record`'s 2% of the variant's rows in `runs/signoff.csv` | recorded |
| Sign-off | SIGNOFF PASS | run 17: the base's configuration SIGNOFF PASS with 29 checks, the ECO's SIGNOFF PASS with 30; run 16: SIGNOFF PASS with `--release`, 29 checks | sign-off of the release run (bff5261) | met |
| Hand-off views | GDS, netlist, SDC of both modes, SPEF at three corners, LEF abstract, Liberty at SS and FF, early and late | all built by `make handoff-saturated` from run 17's database (`runs/handoff_manifest_saturated.txt`); every arc within 0.26 ps of flat timing at SS and 0.14 ps at FF; the LEF and the SDC files have Release 1.3's checksums; the three bad inputs failed on run 16's models (Release 1.3) and were not run on run 17's | `make handoff-saturated` in the release run, `make check-handoff-models` | met |
| Spare cells | about 2% of the placed cells, a spare of each kind within the plan's distance of every register | 78 islands, 1,326 cells, 193.3 um2 (2.05%); 19 used by Release 1.4, every other as placed, tied and open; coverage left 27.22 um for the DFFHQNx1 (14 registers over 25 um), reported and not judged (run 16: 22.46 um) | `make check-spares --changes` on run 17's database (`runs/17_saturated.rst`) | met |
| Metal-only ECO | a change in metal alone, proven | Release 1.4: `frozen` (base layers) and `equiv` pass, 0 cells added, removed, resized or moved, 34 nets rerouted (the list's), +336 vias on V1 to V6; the Release 1.3 trial: 8 nets, +19 vias | `make signoff-saturated` (`runs/17_saturated.rst`), trial (`runs/eco_metal.rst`) | met |

## Release 1.4

Release 1.4 adds `STATUS.SATURATED`, a change of the specification after Release 1.3: a sticky bit, set when
the combiner limits an I or Q value of a word that leaves the egress port, cleared by `rst_n` alone and read
through a two-stage synchronizer (`doc/interface.rst`). It is made in the metal layers alone on Release 1.3's
layout, so `rtl/`, `tb/`, `model/`, `constraints/` and `flow/` stay Release 1.3's and make still rebuilds that
layout. Everything of the change is in `eco/saturated/`: the patch of the RTL, model, benches and cases, which
make applies to a copy under `build/eco/saturated/copy` and synthesizes alone, and the change list, which the
metal-only ECO stage plays on the base's final database after checking that `final.odb` and `final.v` have the
checksums of Release 1.3's manifest. The list uses 19 spares of islands `i77`, `i11` and `i22`: two half-rate
flag registers, the quarter-rate sticky register, the two synchronizer stages, 14 gates and inverters, and one
new input of `apb_prdata[5]`'s logic. Each clock leaf was chosen for its window and hold margin near its island
(`doc/plan.rst`, Release 1.4 on the spares).

![the spares, the rewired base register and the routed nets of Release 1.4's change list](runs/17_saturated.png)

| Figure (sign-off unless named) | Run 16 (Release 1.3) | Run 17 (Release 1.4) |
|---|---|---|
| Setup at SS, hold at FF | +1.80 ps, +0.94 ps | +1.80 ps, +0.99 ps |
| Bench runs, gate-level items | 10 runs and 3 corner runs, 20 | 11 runs and 3 corner runs, 22 |
| Cells moved, added, removed, resized; nets routed again | (base) | 0, 0, 0, 0; 34 |
| Via cuts of the GDS | 3,950,576 | 3,950,912 (+336 on V1 to V6) |
| `clk_half` and `clk_quarter` leaves at SS (own check) | 354.7 to 393.1, 366.7 to 398.5 ps | 354.8 to 393.1, 366.7 to 398.5 ps |
| Worst crossing skew, SS and FF (own check) | 68.3 and 38.6 ps | 68.3 and 38.6 ps |
| Half-to-quarter hold at SS and FF (crossing table) | +155.5 and +67.5 ps | +63.8 and +25.3 ps (the new path) |
| Power at TT | 46.48 mW | 46.48 mW |
| Excepted endpoints | 10,045 | 10,050 |
| Spare coverage left, worst kind (reported) | 22.46 um | 27.22 um (DFFHQNx1) |

The release run's ECO database is the same file as that of the ECO on run 16's own build (`final.odb` sha256
`4b47f4fe...`), on which the leaves, clock, spare and hand-off figures were first read. The ECO's sign-off is the variant `fhc_slice-saturated`, with rows of its own in
`runs/signoff.csv`, because its excepted endpoints, a count that `record` holds exactly, can't equal the
base's. Both sign-offs run in `make signoff`, the base's first. For the integrator, Release 1.4 keeps the LEF and
the SDC files of Release 1.3 and changes the netlist, the SPEF, the Liberty models and the GDS
(`doc/integration.rst`, Release 1.4).

To rebuild from a clean clone: `make signoff`, then `make handoff-saturated`. In the release run's clone the
base took about 2 hours from the RTL (beside other work, with one resumed stop), and `make signoff` at the
release commit, with the base current, 2 hours 5 minutes, of which each sign-off took 42 minutes; the hand-off
took 17 minutes.

## Release 1.3

Release 1.3 hands over Release 1.2's design with spare cells in the layout, and a flow that makes a functional
change in the metal layers alone. A new stage after placement (`flow/spares.tcl`) puts 78 islands of 17 cells on
a grid over the north band, the ingress and combiner columns and the pin channels: two scan flops, a flop, a
clock gate, NAND2, NOR2, AND2, OR2, XOR2, AO21, AOI21 and OAI21 gates, two inverters, a BUFx6f and tie cells,
2.05% of the placed cells, every input tied low and every output open (`doc/plan.rst`, Spare cells). The rest of
the flow runs as in Release 1.2, and leaves the spares alone. `make eco-metal ECO_CHANGES=FILE` applies a
change list to the routed final database in a folder of its own: it reconnects pins of spares and existing
cells, routes only the touched nets again, extracts, streams the GDS and reads the clock windows and clock
slew again. Its trial re-drove an APB and a half-rate net through spare inverter pairs, and its sign-off with
`signoff/fhc_slice_eco.toml` ended in SIGNOFF PASS with `frozen` (the base's cells and fill unchanged) and
`equiv` (`runs/eco_metal.rst`). The RTL, constraints, floorplan and power grid are those of Release 1.2.

| Figure (sign-off unless named) | Run 15 (Release 1.2) | Run 16 (Release 1.3) |
|---|---|---|
| Setup at SS, hold at FF | +9.0 ps, +0.35 ps | +1.8 ps, +0.94 ps |
| `clk_fast` leaves at SS (own check) | 326.6 to 345.4 ps | 325.7 to 346.2 ps |
| `clk_half` leaves at SS (own check) | 353.8 to 391.4 ps | 354.7 to 393.1 ps |
| `clk_quarter` leaves at SS (own check) | 361.4 to 398.8 ps | 366.7 to 398.5 ps |
| Worst crossing skew, SS and FF (own check) | 67.0 and 46.0 ps | 68.3 and 38.6 ps |
| Worst clock-tree pin slew at SS (own check) | 49.9 ps | 43.0 ps |
| Cells after routing, cell area | 79,715, 10,462 um2 | 81,036, 10,650 um2 |
| Wire length, vias | 728,952 um, 870,914 | 728,804 um, 860,719 |
| Power at TT | 46.65 mW | 46.48 mW |
| Utilization at placement, without and with spares | 55.86% | 55.86%, 56.34% |

Every figure moved within what `record` allows against run 15's record, so `runs/signoff.csv` is unchanged.
Setup at SS has +1.8 ps left, against +9.0 ps in run 15. In both runs the ECO read about +10 ps before the
incremental route of the cells that it changed (run 16: +11.4 ps, with 137 hold buffers against run 15's 16),
and the new route and extraction took run 16 to +1.8 ps and run 15 to +9.0 ps (`runs/16_spares.rst`). The
margin is met but thin, and it is listed with the run.

Closed: every sign-off check in both modes at every corner, the project's own checks with the new spare-cell
check, the crossing table, the reset-phase simulations on the routed netlist, the hand-off views with their
model check and its three bad inputs, and the metal-only ECO trial. Nothing is open in sign-off or in the own
checks. Still estimates, as in every release: figures that include the memories, whose views are typical
timing only and have no power view.

To rebuild from a clean clone: `make signoff` (about 2 hours 25 minutes for the clean clone of 5db8e20 beside
other work: 11 minutes to placement, 1 hour 30 minutes from the spare stage to the final database and 43 minutes
of sign-off, not counting the two stops in `runs/16_spares.rst`), then `make handoff`, and `make eco-metal ECO_CHANGES=tests/cases/eco/trial.txt` for the trial. The run records are
`runs/16_spares.rst`, `runs/spare_check.rst`, `runs/spare_mix.rst` and `runs/eco_metal.rst`.

## Earlier releases

Release 1.2 (commit 31d14c8) was run 15's layout with the designed clock distribution, built by the flow of
commit 3686768, on which `signoff run --release` ended in SIGNOFF PASS with 29 checks and every own check
passed (`runs/14_designed_tree.rst`). It had no spare cells. A clean clone of 3686768 rebuilt it with the same
checksums in 2 hours 53 minutes.

Release 1.0 (commit ddcfe3e) and Release 1.1 (commit 174c104, new timing models on the same layout) were run
10's layout, built by the flow of commit 24fd2cd with the builder's clock tree, on which `signoff run --release`
ended in SIGNOFF PASS with 29 checks. Their trees missed the project's own targets: `clk_fast` up to 402.8 ps
against 350 ps with 113.3 ps of skew, `clk_half` up to 420.6 ps, crossings up to 96.5 ps, and 94 tree pins over
60 ps at SS (`runs/10_closure.rst`, `runs/clock_slew.rst`). Runs 11 to 13 built the designed distribution
without releasing it (`runs/11_designed_tree.rst`, `runs/13_designed_tree.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, registers, timing), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `fhc_slice.sv` is the top |
| `tb/` | the self-checking top-level testbench and its runs |
| `model/` | bit-exact Python reference model, vector generator, half-band coefficient script |
| `eco/` | Release 1.4's change: the patch of the RTL, model and benches, the change list on spares, and their make rules |
| `tests/` | generated vectors, the hand-off check's and the spare check's bad inputs and the ECO change lists (`cases/`), model tests (`model/`), unit benches (`unit/`), extra sign-off benches (`bench/`), the own checks (`scan/`, `xcheck/`, `latency/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their make rules |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (version 1.6), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Python 3 with NumPy, and
pytest. `.ci/run` installs make and the Python packages.

## Commands

The test command is `make ci`: the model tests, the vector check, the unit benches, `signoff run --only
lock,design,bench,mutants` and `--only coverage`, the flow through placement with its checks, the
floorplan and scan check, `signoff run --early` on the placed database, the spare stage with the
utilization check, and `signoff run --only lock,design,bench` on Release 1.4's patched copy. A clean clone ran it in 17
minutes with an empty HOME (commit ddcfe3e, Release 1.0), in 17 minutes at commit 41fc239 (Release 1.2's
layout and records), in 15 minutes at commit 7cae473 (Release 1.3, with the spare stage), and in 19 minutes at
commit bff5261 (Release 1.4, with the ECO's patched copy) and in 17 minutes at commit cadcf3a (its records).

`make signoff` builds everything from the RTL to the GDS in `build/flow/` (stages `synth`, `floorplan`,
`scan`, `pdn`, `place`, `spares`, `cts`, `hold`, `grt`, `grt_hold_func`, `grt_hold`, `route`, `clock_repair`,
`clock_balance`, `eco_func`, `eco`, `final`, `gds`), writes the timing of each mode and corner (`make
timing-final`), runs the whole sign-off and then the project's own checks (`make own-checks`, described in
`tests/README.rst`), and exits with an error if either fails. `make clock-nets-STAGE` reports the designed
clock nets at a stage. `make CLOCK_TREE=builder signoff` builds the builder's clock tree of Releases 1.0 and
1.1 instead, without the two clock stages; the variable is in the key of every stage whose script reads it, so
the two trees never share a database.
After the base's sign-off and own checks, `make signoff` runs `make signoff-saturated`: the patched copy and its
synthesis, the ECO stage with `eco/saturated/changes.txt` into `build/eco/saturated/`, the ECO's sign-off
(`signoff/fhc_slice_saturated.toml`) and `make own-checks-saturated`, the own checks and the crossing table on
the ECO's database. `make handoff-saturated` writes Release 1.4's hand-off views into
`build/eco/saturated_handoff/` (manifest `runs/handoff_manifest_saturated.txt`), and `make ci` also runs the
ECO's `lock`, `design` and `bench`.
`make eco-metal ECO_CHANGES=FILE` applies a change list to the final database with metal changes only, in
`build/eco_metal/NAME/`, and `signoff run signoff/fhc_slice_eco.toml -D trial=build/eco_metal/NAME` judges the
result with `frozen` against the base (the two must not run beside the base's own sign-off, whose work folder
they share). `make vectors` regenerates `tests/cases/`. `make long-run` replays a whole frame (outside CI, about two
minutes), and `make reset-phase-gl` simulates the reset phases on the final netlist. `make handoff` builds
the hand-off views in `build/handoff/` and checks the timing models against flat timing (`make
check-handoff-models`). The views are not committed because they are large and rebuilt from the committed
files; `runs/handoff_manifest.txt` lists them with their checksums. `make pictures
PICTURE_ODB=...` draws the layout and congestion pictures, and `make clock-picture PICTURE_ODB=...` the
clock trees (`runs/final_clock_tree.png`).
