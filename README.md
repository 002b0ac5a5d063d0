# fhc_slice

`fhc_slice` is the downlink split-7.2-to-CPRI numerology converter slice of a fronthaul gateway. It takes
O-RAN U-plane sections for two 20 MHz antenna-carriers on a 64-bit AXI4-Stream port, builds a 30 kHz and a
15 kHz frequency grid for each, transforms them with a 1024-point and a 512-point inverse FFT, adds cyclic
prefix and phase rotation, interpolates and shifts the 15 kHz part, and sends one 64-bit CPRI word every 9
quarter-rate cycles. It is built on ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![layout after global route, cells coloured by unit](runs/grt_layout.png)

**Status: routed, not signed off.** The full design is synthesized, placed, given clock trees, routed with no
router violation and streamed to GDS, and the whole sign-off has been run on it in both modes
(`runs/04_first_pass.rst`). SIGNOFF PASS is not reached: setup and hold slack, clock-pin slew and the clock-tree
targets are still missed, and each miss stands in `signoff/pending` with its figure. The hold ECO on the routed
database (`flow/eco.tcl`, `make eco`) is written but its detailed route did not finish within 40 minutes, so
the final stage takes the routed database as it is.

**RTL freeze** is declared at commit 6845080, the RTL that run 04 was built from. After it, an RTL change
needs a reason from a report, a review or a failing test. The four-state reset check is such a failing test
(`signoff/pending`).

## Targets and results

Figures from sign-off name its run; the flow's own figures name the run record in `runs/`. Memory paths rest on the
typical-only memory views and are estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 9 quarter cycles a word | 9 | sign-off `bench`, run 04 | met |
| Egress strobe after the frame strobe | one fixed fast edge | E0 + 2308 in all release phases | bench runs `reset_phase` | met on RTL |
| Bench, gate-level simulation | every run passes | 14 runs on RTL, 20 of 20 on the synthesized and routed netlists | sign-off run 04 | met |
| Coverage | 90% of lines and branches | 99.8% and 99.4% (99.3% and 98.4% by the main bench alone) | sign-off `coverage`, run 04 | met |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 90.0% | sign-off `mutants`, run 04 | met |
| Setup, slow corner | slack >= 0 | -46 ps at SS on 25 endpoints (memory read into `fill_rdata`) | sign-off run 04 (commit 148f16c) | open |
| Hold, all corners and modes | slack >= 0 | func -56 ps at FF on 272 endpoints, shift -56 ps at FF on 992 | sign-off run 04 (commit 148f16c) | open |
| Clock-pin and data slew | Liberty and SDC limits | 137 data pins over 320 ps at SS; 20 clock pins at 247.5 ps against 60 ps at TT | sign-off run 04 (commit 148f16c) | open |
| Size | about 50,000 placed cells | 69,830 placed, 77,199 routed (HB1 23 taps, the nearest length) | runs 01, 03, 04 | over plan, see run 01 |
| Starting utilization | 54% | 55.7% placed | `make check-utilisation`, run 03 | met |
| Outline | about 2:1 | core 285.1 x 142.6 um | run 02 | met |
| SLVT share | at most 28% of cells | 10.2% routed | `make check-slvt`, run 04 | met |
| Global-route overflow at the pin edges | none | 0, busiest channel 57% | run 04 | met |
| Router violations | none | 0 | run 04 | met |
| Insertion delay | fast 350 ps, divided 420 ps | fast 568 ps, half 546 ps, quarter 522 ps at SS | `make check-clock-tree-slow`, run 04 | open |
| Clock skew across crossings | 80 ps | 163.8 ps at SS, 172.7 ps at FF | `make check-clock-tree-slow`, `-fast`, run 04 | open |
| 30 kHz latency, memory read to port | at most 4 quarter cycles | 3.5 to 4.0 | `make check-latency` | met on RTL |
| Static IR drop | 3% per rail | 0.48% (3.4 mV) | sign-off `ir`, run 04 | met (memory power from its stated figure, an estimate) |
| LVS, DRC | clean | LVS clean, DRC deck clean (memories as black boxes) | sign-off run 04 (commit 148f16c) | met |
| No unknown control output after reset | none | `s_axis_tready`, `egress_strobe` unknown for 11 fast cycles after power-up | `make check-reset-x` | open |
| Scan chains | 8 chains shift in the netlist | 8 chains, 8,921 flops, every bit after exactly its chain length | `make check-scan-chains` on the routed netlist, run 04 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, slack, clocks, electrical and constrained fail | sign-off run 04 (commit 148f16c) | open |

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
lock,design,bench,mutants` and `--only coverage`, the flow through global placement with its checks, the
floorplan and scan check, and `signoff run --early` on the placed database. A clean clone ran it in 18 minutes.

`make signoff` builds everything from the RTL to the GDS in `build/flow/` (stages `synth`, `floorplan`,
`scan`, `pdn`, `place`, `cts`, `hold`, `grt`, `route`, `eco`, `final`, `gds`), writes the timing of each mode
and corner (`make timing-final`), runs the whole sign-off and then the project's own checks (`make
own-checks`, described in `tests/README.rst`). `make vectors` regenerates `tests/cases/`, and `make pictures
PICTURE_ODB=...` draws the layout and congestion pictures.
