# fhc_slice

`fhc_slice` is the downlink split-7.2-to-CPRI numerology converter slice of a fronthaul gateway. It takes
O-RAN U-plane sections for two 20 MHz antenna-carriers on a 64-bit AXI4-Stream port, builds a 30 kHz and a
15 kHz frequency grid for each, transforms them with a 1024-point and a 512-point inverse FFT, adds cyclic
prefix and phase rotation, interpolates and shifts the 15 kHz part, and sends one 64-bit CPRI word every 9
quarter-rate cycles. It is built on ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![routed layout of run 08, cells coloured by unit](runs/final_layout.png)

**Status: not signed off.** Run 08 (`runs/08_closure.rst`, flow of commit 65a7dbc on run 06's placed
database) met setup and hold at every corner in both modes and every slew and load limit, with `clocks`
open on two leaf buffers whose registers spread over more than 100 um. The earlier ECOs of runs 06 and 07
had timed the routed database without wire parasitics; the ECO now reads the extraction through a SPEF file
and routes only what it changes. A clean build of run 08's flow did not repeat its setup closure (-27.0 ps
at SS): the flow is not reproducible from the tree stage on. Run 09 (`runs/09_closure.rst`, flow of commit
16aa3e7, the current one) cuts the wide leaf clusters at the tree stage and took the clock-pin slew misses
from 27 pins at 254.4 ps to 3 at 79.1 ps, but its ECO's sizing stalled and it missed setup by 13.4 ps on 27
endpoints and the slew limit on one pin. Both runs ran the whole sign-off in both modes at SS, TT and FF
with 25 checks passing. Each figure below names its run, and every miss stands in `signoff/pending`. The
pictures in `runs/` are run 08's: the clock trees in `runs/final_clock_tree.png` and the routing use in
`runs/final_congestion.png`.

**RTL freeze** was declared at commit 6845080. The four-state reset check was the reason for one change
after it (ab45b9d): the divider registers now drive only their clock multiplexers, and the divider stops in
a long reset so that the ports close from power-up.

## Targets and results

Figures from sign-off name its run; the flow's own figures name the run record in `runs/`. Memory paths rest on the
typical-only memory views and are estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 9 quarter cycles a word | 9 | sign-off `bench`, run 08 | met |
| Egress strobe after the frame strobe | one fixed fast edge | E0 + 2308 in all release phases, on the RTL and at gate level | bench runs `reset_phase`; `make reset-phase-gl` on run 08's routed netlist (`runs/reset_phase_gl.rst`) | met |
| Bench, gate-level simulation | every run passes | 14 runs on RTL, 20 of 20 on the synthesized and routed netlists | sign-off run 08 | met |
| Coverage | 90% of lines and branches | 99.8% and 99.4% (99.3% and 98.4% by the main bench alone) | sign-off `coverage`, run 08 | met |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 90.0% | sign-off `mutants`, run 08 | met |
| Setup, slow corner | slack >= 0 | -13.4 ps at SS on 27 endpoints in run 09; +0.73 ps in run 08; -27.0 ps in a clean build of run 08's flow | sign-off `slack`, runs 08 and 09 | open |
| Hold, all corners and modes | slack >= 0 | +0.72 ps at FF in run 09 (+0.36 ps in run 08) | sign-off `slack`, runs 08 and 09 | met |
| Clock-pin slew | 60 ps at TT | 79.1 ps on 3 of 8,941 clock pins in run 09 (run 08: 254.4 ps on 27, behind leaf clusters over 110 and 127 um) | sign-off `clocks`, runs 08 and 09 | open |
| Data slew and capacitance | Liberty limits (320 ps at SS) | one pin at 329.4 ps in run 09; none over in run 08; three at 324.7 ps in the clean build of run 08's flow | sign-off `electrical`, runs 08 and 09 | open |
| Shift-mode bounds | every path bounded | pass | sign-off `constrained`, runs 08 and 09 | met |
| Size | at most 138,000 cells (about 69,000 planned) | 68,977 synthesized, 70,596 placed, 82,319 after routing (fill cells not counted) | sign-off `size`, run 08 | met |
| Starting utilization | 54% | 55.9% placed | `make check-utilisation`, run 06 | met |
| Outline | about 2:1, die 41,000 to 44,000 um2 | core 285.1 x 142.6 um, die 289.44 x 146.88 um (42,513 um2) | run 06 floorplan | met |
| SLVT share | at most 28% of cells | 10.0% routed | `make check-slvt`, run 08 | met |
| Global-route overflow | none | 0 in every global route of runs 06 and 08 (grid30_0/grid30_1 channel 20 um wide) | runs 06 and 08 | met |
| Router violations | none | 0 | sign-off `routing`, run 08 | met |
| Insertion delay | fast 350 ps, divided 420 ps; leaves fast 320 to 350, divided 350 to 400 ps at SS | fast 278.4 to 358.4 ps, half 363.9 to 433.2 ps, quarter 341.9 to 397.4 ps at SS in run 09 (run 08: 280.6 to 357.1, 361.8 to 399.8 and 341.8 to 440.8 ps) | `scripts/check_clock_tree.py` on the final databases of runs 08 and 09 | open (fast and half insertion, leaf windows) |
| Clock skew across crossings | 80 ps | 119.1 ps at SS and 90.2 ps at FF in run 09 (run 08: 128.9 and 105.3 ps) | `scripts/check_clock_tree.py` on the final databases of runs 08 and 09 | open |
| 30 kHz latency, memory read to port | at most 4 quarter cycles | 3.5 to 4.0 | `make check-latency` on the RTL of ab45b9d | met on RTL |
| Static IR drop | 3% per rail | 0.84% on VDD (5.9 mV), 0.58% on VSS | sign-off `ir`, run 08 | met (memory power from its stated figure, an estimate) |
| LVS, DRC | clean | LVS clean, DRC deck clean (memories as black boxes) | sign-off run 08 | met |
| No unknown control output after reset | none | none in 6,024 sampled fast cycles after power-up and after a second reset | `make check-reset-x` on the RTL of ab45b9d | met on RTL |
| Frame and subframe boundaries | every word as the model | 311,900 words of one frame and the start of the next match | `make long-run` (`runs/long_run.rst`) | met on RTL |
| Scan chains | 8 chains shift in the netlist | 8 chains, 8,939 flops, every bit after exactly its chain length | `make check-scan-chains` on run 08's routed netlist | met |
| Crossing table | every cell >= 0 | every cell non-negative in run 08 (committed table); one negative cell in run 09, quarter to fast setup at SS (-1.9 ps) | `runs/crossing_table.rst` (run 08), `runs/09_closure.rst` | open |
| Sign-off | SIGNOFF PASS | run 09: 25 checks pass, slack, clocks and electrical open; run 08: 25 pass, clocks open; clean build of run 08's flow: 24 pass, slack, electrical and record fail, clocks open | sign-off runs 08 (flow of 65a7dbc) and 09 (flow of 16aa3e7) | open |
| Hand-off views | GDS, netlist, SDC of both modes, SPEF at three corners, LEF abstract, Liberty at SS and FF | all built by `make handoff` from run 08's database; the models' earliest clock-to-output of `apb_pready` and `apb_pslverr` is 11.5 and 10.7 ps later than flat timing at SS | `make handoff`, `make check-handoff-models` | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, registers, timing), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `fhc_slice.sv` is the top |
| `tb/` | the self-checking top-level testbench and its runs |
| `model/` | bit-exact Python reference model, vector generator, half-band coefficient script |
| `tests/` | generated vectors (`cases/`), model tests (`model/`), unit benches (`unit/`), extra sign-off benches (`bench/`), the own checks (`scan/`, `xcheck/`, `latency/`) |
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
floorplan and scan check, and `signoff run --early` on the placed database. A clean clone ran it in 18
minutes with an empty HOME (commit 974233e).

`make signoff` builds everything from the RTL to the GDS in `build/flow/` (stages `synth`, `floorplan`,
`scan`, `pdn`, `place`, `cts`, `hold`, `grt`, `grt_hold_func`, `grt_hold`, `route`, `eco_func`, `eco`,
`final`, `gds`), writes the timing of each mode and corner (`make timing-final`), runs
the whole sign-off and then the project's own checks (`make own-checks`, described in `tests/README.rst`).
`make vectors` regenerates `tests/cases/`. `make long-run` replays a whole frame (outside CI, about two
minutes), and `make reset-phase-gl` simulates the reset phases on the final netlist. `make handoff` builds
the hand-off views in `build/handoff/`, which are not committed because they are large and rebuilt from
the committed files; `runs/handoff_manifest.txt` lists them with their checksums. `make pictures
PICTURE_ODB=...` draws the layout and congestion pictures, and `make clock-picture PICTURE_ODB=...` the
clock trees (`runs/cts_clock_tree.png`).
