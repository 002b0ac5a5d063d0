# fhc_slice

`fhc_slice` is the downlink split-7.2-to-CPRI numerology converter slice of a fronthaul gateway. It takes
O-RAN U-plane sections for two 20 MHz antenna-carriers on a 64-bit AXI4-Stream port, builds a 30 kHz and a
15 kHz frequency grid for each, transforms them with a 1024-point and a 512-point inverse FFT, adds cyclic
prefix and phase rotation, interpolates and shifts the 15 kHz part, and sends one 64-bit CPRI word every 9
quarter-rate cycles. It is built on ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![placed layout](runs/place_layout.png)

**Status: placed, not signed off.** The full design is synthesized and placed on the planned floorplan at
the specification's clocks. The clock tree, routing, GDS and the whole sign-off run are not done yet.

## Targets and results

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 9 quarter cycles a word | 9 | `signoff run --only bench`, commit 830bf9c | met on RTL |
| Egress strobe after the frame strobe | one fixed fast edge | E0 + 2308 in all four release phases | bench runs `reset_phase`, commit 830bf9c | met on RTL |
| Setup, `clk_fast` 904.224 ps | slack >= 0 | +467.3 ps, ideal clocks | run 02, commit 2657016 | placed only |
| Setup, `clk_half` 1808.448 ps | slack >= 0 | +20.6 ps, ideal clocks | run 02 | placed only |
| Setup, `clk_quarter` 3616.896 ps | slack >= 0 | +3183.8 ps, ideal clocks | run 02 | placed only |
| Hold, all clocks | slack >= 0 | +24.9 ps worst, ideal clocks | run 02 | placed only |
| Size | about 50,000 placed cells | 70,273 (HB1 23 taps, the nearest length) | runs 01 and 02 | over plan, see run 01 |
| Starting utilization | 54% | 53.8% at the floorplan, 55.8% placed | run 02 | met |
| Outline | about 2:1 | core 285.1 x 142.6 um | run 02 | met |
| SLVT share | at most 28% of cells | 9.5% placed | run 02 | placed only |
| Global-route overflow at the pin edges | none | 0 | run 02 | met at placement |
| Insertion delay, skew | 350/420 ps, 80 ps | not measured | | open |
| 30 kHz latency, memory read to port | at most 4 quarter cycles | 4 by design | unit test `tests/unit/output` (chain) | own check open |
| Static IR drop | 3% per rail | not measured | | open |
| Signal layers | M1 to M7 | settings checked by `scripts/check_floorplan.py` | run 02 | not routed |
| Sign-off | SIGNOFF PASS | early checks pass on the placed database | run 02, commit aa0b1be | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, registers, timing), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file; `fhc_slice.sv` is the top |
| `tb/` | the self-checking top-level testbench and its runs |
| `model/` | bit-exact Python reference model, vector generator, half-band coefficient script |
| `tests/` | generated vectors (`cases/`), model tests (`model/`), unit benches (`unit/`) |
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
lock,design,bench,mutants`, the flow through global placement with its checks, the floorplan and scan
check, and `signoff run --early` on the placed database.

Other targets: `make vectors` regenerates `tests/cases/`, `make synth`, `floorplan`, `scan`, `pdn` and
`place` run the flow stages into `build/flow/`, and `make signoff` runs the whole sign-off.
