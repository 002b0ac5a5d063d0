# fhc_slice

`fhc_slice` is the downlink split-7.2-to-CPRI numerology converter slice of a fronthaul gateway. It takes
O-RAN U-plane sections for two 20 MHz antenna-carriers on a 64-bit AXI4-Stream port, builds a 30 kHz and a
15 kHz frequency grid for each, transforms them with a 1024-point and a 512-point inverse FFT, adds cyclic
prefix and phase rotation, interpolates and shifts the 15 kHz part, and sends one 64-bit CPRI word every 9
quarter-rate cycles. It is built on ASAP7 at 1105.92 MHz (SS, 0.63 V, 100 C) with eight SRAM macros.

![routed layout of run 18 (Release 2.0), cells coloured by unit, spare cells in magenta](runs/final_layout.png)

**Status: signed off, Release 2.0, the second layout revision.** `STATUS.SATURATED`, which Release 1.4 made in
the metal layers alone, is now part of `rtl/`, `model/`, `tb/` and `tests/`, and the layout is built again from
the RTL on Release 1.3's footprint: die 289.44 x 146.88 um, every pin in its place, the LEF with Release 1.3's
checksum. The 1024-point transform has four copies of its bottom-select register (the path that bound Releases
1.3 and 1.4), and a new last flow stage swaps LVT gates on paths short of 10 ps to their SLVT twins on the routed
database. The release layout is run 18 (`runs/18_revision.rst`), whose `signoff run --record` wrote the rows that
`runs/signoff.csv` held until run 22c's (commit aea6eac); it now holds run 25's (commit 91891e6). The release run is run 19 (`runs/19_release.rst`): `make signoff` in a fresh
clone of the release commit 0f1029a, with an empty build folder, built the same `final.odb` (sha256 `4a158f47...`)
from the RTL for the third time, ended its sign-off in SIGNOFF PASS with 29 checks, `lock` and `record` against
the committed rows among them, passed every own check and exited 0 after 3 hours 25 minutes. The bench that
the power recovery will hold fixed is the release's, with the later change to case `commit` (5b3806e, in
Release 2.0 below), and `runs/power_baseline.rst` gives the power baseline beside Release 1.4's.

**Main's RTL mends four rules of the interface specification that Release 2.0 breaks**: a section is now judged at
the edge that accepts its header, with no PRB written in part at a transform start; `COMMIT` reads 0 after `rst_n`
and a commit in the datapath's reset is accepted; every setting of a symbol is taken in its transform-start quarter
cycle; symbol 0 keeps the set of the alignment. The bench (twelve runs, with run `windows`, case `commit_edges` and
the words after `apb_presetn` alone in run `resets`), the unit benches, coverage (99.8% of lines, 99.3% of
branches) and mutants (29 of 30, 18 of 20 in control logic, in run 25's sign-off at 8c8fa29) pass on it, each new test was seen to fail
before its mend, and `make commit-sweep` sets a commit up 12 to 34 fast cycles before a transform start in both
parts and finds every symbol old or new whole (`tests/commit_sweep/README.rst`). Its layout of record is run 25
(`runs/25_layout.rst`), made from main's RTL of 7b71ce0, which passes sign-off (SIGNOFF PASS, 28 checks,
`--record`, rows of `runs/signoff.csv`) and every own check (table below). It is not released: no release run
(`make signoff` in a fresh clone with `--release`) has been made of it. The released GDS is still Release 2.0's,
whose RTL lacks the mends.

**Release 2.1, power recovery, is in progress and not released.** Its goal is at most 45.20 mW at TT over the
workload bench (`[[goal]]` in `signoff/fhc_slice.toml`), with the same function, clock, footprint and pins. Clock
gates made by synthesis measured 43.73 mW on their first build (run 20, build 20a, against 47.00 mW for Release
2.0's build at the same stage). That build passed its sign-off checks but fails two own checks because of its APB
gates (`runs/20_power.rst`). Build 20e, with main's synthesis, which leaves the APB registers ungated, ended its
sign-off in SIGNOFF PASS with 27 checks at 43.43 mW, and its own checks all pass but the spare check (15 registers
more than 25 um from a spare). The section Release 2.1 below gives what is measured and what is open.

Release 1.4 stays buildable: `make signoff` in a checkout of its release commit bff5261 builds Release 1.3's
layout and Release 1.4's ECO on it (`runs/17_saturated.rst`).

**RTL freeze** was declared at commit 6845080. The four-state reset check was the reason for one change
after it (ab45b9d): the divider registers now drive only their clock multiplexers, and the divider stops in
a long reset so that the ports close from power-up. Releases 1.2 and 1.3 change no RTL, and Release 1.4's change
was a patch on a copy. Release 2.0 changes the RTL twice: the fold of that patch (e69dfe5, whose synthesis has
the checksum of Release 1.4's copy) and the bottom-select copies (9e727cb). After Release 2.0, main changes it
for the four mends above and the read-select copies (merged at 54e6ef7, fc6b3f7), and for the engines'
fast-domain register of the transform-start pulse (7b71ce0). The metal-only ECO trial's change
list (`tests/cases/eco/trial.txt`) names cells of Release 2.0's netlist, so `make eco-metal` runs as recorded at
0f1029a and needs a new list for the next layout.

## Main's layout (run 25)

Run 25 is the layout of main's RTL since 7b71ce0, which holds the four mends and takes each engine's scaling load
enable from fast registers, on Release 2.0's die and pins. Its synthesis, floorplan, scan, power grid, placement
and spares are those of run 24 (flow of b79472f); its tree stage is that of e7650e3, which also splits a small
clock gate whose registers span more than 40 um, and its stages from `eco_func` on are those of 8c8fa29. Sign-off
and own checks ran from main at 8c8fa29. Main's RTL has changed since only in a comment (5d70f9b), its
synthesis gives a netlist byte-identical to run 25's, and sign-off from main at e48ecc8 passed again with the same
figures. It replaces run 23 (`runs/23_layout.rst`) as main's layout. Figures from
its sign-off run with `--record`, from `make -k own-checks` and from the views named (`runs/25_layout.rst`).

![routed layout of run 25, main's layout, cells coloured by unit, spare cells in magenta](runs/25_final_layout.png)

| Target | Limit | Run 25 | Run 23 | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; rows of `runs/signoff.csv` | SIGNOFF PASS, 28 checks | met |
| Setup at SS, hold at FF | slack >= 0 | +10.67 ps, +0.46 ps (sign-off `slack`) | +10.2 ps, +0.028 ps | met, hold thin |
| Bench, gate level, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 16 items; 24 of 24 netlist runs; 99.8% and 99.3%; 29 of 30 and 18 of 20 | the same | met |
| Size | at most 103,500 synthesized cells, buffers and ties aside | 64,266 synthesized, 60,311 without buffers and ties | 64,331 synthesized | met |
| Power goal of Release 2.1 | at most 45.20 mW at TT over the workload bench | 43.715 mW | 43.646 mW | met |
| Static IR drop | 3% per rail | 0.623% (4.36 mV) on VDD, 0.497% (3.48 mV) on VSS | not recorded | met (memory power from its stated figure, an estimate) |
| Clock-tree slew, every pin | 60 ps at SS, TT and FF in both modes | 55.4 ps at SS, 47.7 ps at TT, 45.8 ps at FF on `_116221_/CLK`, none over | 54.1, 51.5, 51.3 ps | met |
| Insertion delay and windows at SS | fast 350, divided 420 ps; leaves fast 320 to 350, divided 350 to 400 ps | fast 320.0 to 344.3, half 364.6 to 397.7, quarter 357.5 to 394.3 ps, every leaf in its window | fast 323.6 to 345.7, half 355.2 to 390.7, quarter 355.4 to 399.4 ps | met |
| Skew across crossings | 80 ps | 74.6 ps at SS (fast to half, into `u_grid_bank15/drain_rdata[65]`); quarter to fast 71.8 ps, into a register; 41.1 ps at FF | 88.1 ps at SS (quarter register into a fast clock gate), 51.0 ps at FF | met |
| Scan chains, reset X, latency, utilization, SLVT, spares, gate enables | own checks | all pass (8 chains of 8,946 flops; 3.50 to 4.00 quarter cycles; 54.8%; 2.5%; 1,377 spares in 81 islands, every register within 22.79 um of each kind; 318 gates) | the same with 8,944 flops and 317 gates | met |
| Crossing table | every cell >= 0 | every cell non-negative, tightest setup +14.7 ps (quarter to fast, SS), tightest hold +32.5 ps (quarter to fast, FF) (`runs/25_crossing_table.rst`) | +18.5 ps, +31.5 ps | met |
| Egress strobe after the frame strobe, on the routed netlist | E0 + 2308 | E0 + 2308 in release phases 0, 1 and 2 (`make reset-phase-gl`) | the same | met |
| Hand-off views | built, models within flat timing | all built (`runs/25_handoff_manifest.txt`); models within 0.31 ps at SS and 0.18 ps at FF, the three bad inputs fail at both (`runs/handoff_models.rst`); LEF and SDC files with Release 2.0's checksums | all built, 0.27 and 0.15 ps | met |
| Long run and ECO trial on the netlist | built and checked | `make long-run LONG_NETLIST=build/flow/final.v`: 311,900 words of one frame and the start of the next as the model; no ECO trial (the trial list names Release 2.0's cells) | the same | long run met; ECO trial open |

Run 23's one miss was a crossing into the fast clock gate of `u_ifft15/scale_run`, whose enable the commit mend
had taken from the quarter-rate transform-start pulse. 7b71ce0 registers that pulse in the fast domain before the
load, and run 24, its first layout, was stopped when its clock balance left quarter leaves to 403.2 ps behind a
clock gate of 12 registers in two groups 60 um apart. The tree stage of e7650e3 splits such a gate, and 8c8fa29
lets the ECO's legalisation move a tree cell that it resizes (`runs/25_layout.rst`). Hold at FF is thin
(+0.46 ps, on a scan input in the 1024-point engine).

## Targets and results

Figures from sign-off name its run; the flow's own figures name the run record in `runs/`. Memory paths rest on the
typical-only memory views and are estimates. Run 18 is Release 2.0's layout (flow of commit 5da166c), and run 19,
its release run, built the same database and gave the same sign-off and own-check figures, so the column names
run 18 for both, and run 19 where only it ran. Run 17 was
Release 1.4's (run 16 with the change in metal, signed off as the variant `fhc_slice-saturated`), run 16 the
release run of Release 1.3, run 15 that of Release 1.2 and run 10 that of Releases 1.0 and 1.1.

| Target | Limit | Release 2.0 (run 18) | Release 1.4 (run 17) | Source of the run 18 figure | State |
|---|---|---|---|---|---|
| Throughput | 9 quarter cycles a word | 9 | 9 | sign-off `bench` | met |
| `STATUS.SATURATED` | set by a limited value of a word that leaves, by nothing else, read as 1 within four `apb_pclk` edges; cleared by `rst_n` alone | bench run `saturated` with the window check, cases `exact_limits`, `limited_lane` and `saturation`, passes on the RTL, synthesized and routed netlists | bench run `saturated` on the copy's netlists | sign-off `bench` and `gatesim` | met |
| Egress strobe after the frame strobe | one fixed fast edge | E0 + 2308 in all release phases, on the RTL and at gate level | the same (run 16's netlist) | bench runs `reset_phase`; `make reset-phase-gl` on run 18's netlist (`runs/reset_phase_gl.rst`) | met |
| Bench, gate-level simulation | every run passes | 11 bench and 3 corner runs on RTL, 22 of 22 on the synthesized and routed netlists | 11 and 3, 22 of 22 | sign-off `bench`, `gatesim` | met |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | 99.8% and 99.4% | sign-off `coverage` | met |
| Mutants | 26 of 30 and 14 of 20 | 96.7% and 90.0% (85.0% of the control draw by the design's own bench alone); draws with seeds 2 and 7 at 90.0% and 90.0%, 86.7% and 95.0% after 5b3806e, every survivor listed with its reason | 96.7% and 90.0% | sign-off `mutants` of run 19; `--seed` draws (`tb/README.rst`) | met |
| Setup, slow corner | slack >= 0 | +5.5 ps at SS, the 512-point transform's select broadcast | +1.8 ps | sign-off `slack` | met |
| Hold, all corners and modes | slack >= 0 | +0.33 ps at FF | +0.99 ps | sign-off `slack` | met |
| Clock-pin slew | 60 ps at TT | 37.6 ps on 8,958 clock pins | 30.0 ps | sign-off `clocks` | met |
| Clock-tree slew, every pin | 60 ps in both modes at SS, TT and FF | 51.5 ps at SS, 48.3 ps at TT, 47.7 ps at FF on 11,757 pins, none over | 43.0, 39.7, 38.6 ps | `make own-checks` on run 18's database | met |
| Data slew and capacitance | Liberty limits (320 ps at SS) | none over, worst 299.8 ps at SS | 303.1 ps | sign-off `electrical` | met |
| Shift-mode bounds | every path bounded | pass | pass | sign-off `constrained` | met |
| Size | at most 103,500 synthesized cells, buffers and ties aside (1.5 times the 69,000 planned) | 69,052 synthesized, 70,573 placed, 1,326 spares, 81,393 after routing with the spares (fill cells not counted) | 68,850, 70,596, 81,036 | sign-off `size` and `placement`, `runs/18_revision.rst` | met |
| Starting utilization | 54% | 55.89% placed without the spares, 56.36% with them | 55.86%, 56.34% | `make check-utilisation` on run 18's spare database | met |
| Outline | about 2:1, die 41,000 to 44,000 um2 | core 285.1 x 142.6 um, die 289.44 x 146.88 um (42,513 um2) | the same | run 18 floorplan | met |
| SLVT share | at most 28% of cells | 10.8% routed | 10.6% | `make check-slvt` on run 18's database | met |
| Global-route overflow | none | 36 gcells on M6 (one track each) above the 30 kHz memories in the route that the router followed; detailed routing ended with 0 violations | 0 | run 18 (`runs/18_revision.rst`) | missed at global route, clean after routing |
| Router violations | none | 0 | 0 | sign-off `routing` | met |
| Insertion delay | fast 350 ps, divided 420 ps; leaves fast 320 to 350, divided 350 to 400 ps at SS | fast 325.8 to 347.0 ps, half 360.6 to 396.9 ps, quarter 355.6 to 388.4 ps at SS | fast 325.7 to 346.2, half 354.8 to 393.1, quarter 366.7 to 398.5 ps | `make check-clock-tree-slow` on run 18's database | met |
| Clock skew in each tree and across crossings | 80 ps | crossings within 60.1 ps at SS and 33.0 ps at FF, trees within 36.3 ps at SS | 68.3 and 38.6 ps | `make check-clock-tree-slow` and `-fast` | met |
| 30 kHz latency, memory read to port | at most 4 quarter cycles | 3.5 to 4.0 | 3.5 to 4.0 | `make check-latency` on Release 2.0's RTL | met on RTL |
| Static IR drop | 3% per rail | 0.70% (4.9 mV) on VDD, 0.75% (5.2 mV) on VSS | 0.55%, 0.57% | sign-off `ir` | met (memory power from its stated figure, an estimate) |
| LVS, DRC | clean | LVS clean, DRC deck clean (memories as black boxes) | clean | sign-off | met |
| No unknown control output after reset | none | none in 6,024 sampled fast cycles after power-up and after a second reset | none | `make check-reset-x` on Release 2.0's RTL | met on RTL |
| Frame and subframe boundaries | every word as the model | 311,900 words of one frame and the start of the next match | the same (Release 1.3's RTL) | `make long-run` on Release 2.0's RTL (`runs/long_run.rst`) | met on RTL |
| Scan chains | 8 chains shift in the netlist | 8 chains, 8,956 flops with the five `SATURATED` registers and the 16 select copies, every bit after exactly its chain length | 8,939, the five ECO registers on no chain | `make check-scan-chains` on run 18's routed netlist | met |
| Crossing table | every cell >= 0 | every cell non-negative; tightest setup quarter to fast (+38.8 ps at SS), tightest hold quarter to fast (+26.1 ps at FF) | tightest hold +25.3 ps | `runs/crossing_table.rst`, run 18 | met |
| Power | recorded | 47.00 mW at TT over the workload bench, 34.98 mW of it in the memories | 46.48 mW | sign-off `power`, rows of `runs/signoff.csv`; `runs/power_baseline.rst` | recorded |
| Sign-off | SIGNOFF PASS | `make signoff` in a fresh clone of 0f1029a: SIGNOFF PASS, 29 checks with `lock` and `record`, own checks exit 0 (run 19); `--record` on run 18: SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks (variant) | run 19 at 0f1029a; run 18 at 5da166c (`--record`) | met |
| Hand-off views | GDS, netlist, SDC of both modes, SPEF at three corners, LEF abstract, Liberty at SS and FF, early and late | all built by `make handoff` from run 18's database, and again from run 19's with the same files but for the write dates inside the GDS and the SPEF (`runs/handoff_manifest.txt`, run 19's); every arc within 0.41 ps of flat timing at SS and 0.21 ps at FF; the LEF and the SDC files have Release 1.3's checksums; the three bad inputs fail on run 18's models at SS and at FF (`runs/handoff_models.rst`) | 0.26 and 0.14 ps | `make handoff`, `make check-handoff-models` | met |
| Spare cells | about 2% of the placed cells, a spare of each kind within the plan's distance of every register | 78 islands, 1,326 cells, 193.3 um2 (2.05%), every one as placed, tied and open; every register within 22.84 um of a spare of each kind | 27.22 um after the ECO | `make check-spares` on run 18's database | met |
| Metal-only ECO | a change in metal alone, proven | trial on run 19: 8 nets routed again, +46 vias, 0 cells changed; its whole sign-off: SIGNOFF PASS, 30 checks with `frozen`, `equiv`, `slack`, `drc`, `lvs` and `record`; `frozen` fails on a copy with one register moved (run 18's trial), and the stage stops on the wrong base manifest and on the functional-cell list (run 19) | Release 1.4's change, `frozen` and `equiv` pass | `make eco-metal` and `signoff run signoff/fhc_slice_eco.toml --out build/signoff/eco_trial` (`runs/eco_metal.rst`) | met |

## Release 2.1 (in progress)

Release 2.1 recovers power on Release 2.0's RTL, which is unchanged, and on its die and pins. The bench of
Release 2.0 is held fixed by the lock, with `tb/pending` as its one open-items list. The measures come from an
analysis of Release 2.0's sign-off report and database before any change (`make power-baseline` with
`make enable-shares`, `runs/power_analysis.rst`): the clock network by clock and part, registers gated and
ungated, every register group with its enable by RTL name and its hold share from a workload run of the
registers of synthesis, the trace of Release 2.0's +0.46 mW in the clock network against a rebuild of Release
1.4, and each measure's expected saving. In that order: clock gates in synthesis (2.42 mW expected), RTL enables
(1.15 mW, an RTL change, not taken), the balancing's delay buffers (0.83 mW at most), the nested enables behind
the RTL's gates (0.50 mW), threshold-voltage recovery (0.08 mW at most).

| Build (`runs/20_power.rst`) | Measures | Power at `clock_balance` | State |
|---|---|---|---|
| run 19 (Release 2.0) | none | 47.005 mW | released |
| 20a | gates in synthesis on the fast, half, quarter and APB clocks (98 new gates, 3,628 registers) | 43.726 mW | final layout built and signed off with `--record` (figures below); own checks fail on the APB gates |
| 20c | 20a without the APB registers, with the nested enables | 43.315 mW | late top trees after routing, clock windows missed; not taken on |
| 20d | 20c with LVT delay buffers | not measured | clock balance stopped on DRT-1231 |
| 20e | 20a without the APB registers (76 new gates) | 43.533 mW | final layout: SIGNOFF PASS with 27 checks at 43.433 mW (setup +10.10 ps, hold +0.055 ps); own checks pass but spares |

Build 20a, from the RTL to the GDS (flow of 0b6adf9):

| Figure | Build 20a | Release 2.0 (run 18) |
|---|---|---|
| Synthesized cell area, clock gates | 7,836 um2, 107 | 8,368 um2, 9 |
| Placed functional cells, utilization | 8,906 um2, 54.62% (55.09% with the spares) | 9,421 um2, 55.89% |
| Final timing (flow, one corner a session) | setup +10.1 ps at SS, hold +0.1 ps at FF | +5.5 ps, +0.33 ps |
| SLVT share after the recovery | 2.8% | 10.8% |
| Clock leaves at SS | fast up to 347 ps, half up to 385 ps, quarter up to 395 ps; crossing skew 76.1 ps | 347.0, 396.9, 388.4 ps; 60.1 ps |
| Gate enables | 356 gates timed in both modes at SS, TT and FF, worst setup +335.8 ps, worst hold +50.2 ps | 161 gates, +400.2 and +74.4 ps (run 19's database) |
| Sign-off (`--record`, rows not kept) | SIGNOFF FAIL: 26 checks pass, `goals` (43.636 mW) among them; `clocks` fails on 15 APB register clock pins at up to 82.8 ps at TT, `electrical` on one APB gate copy's output at 95.8 fF (limit 92.16) | SIGNOFF PASS, 28 checks |
| Setup at SS, hold at FF (sign-off) | +10.07 ps, +0.13 ps | +5.47 ps, +0.33 ps |
| Power at TT (sign-off) | 43.636 mW | 47.00 mW |
| Own checks | scan, reset, latency, utilization, SLVT, clock tree and gate enables pass; clock slew fails (226 APB tree pins over 60 ps, up to 240 ps at SS); spares fail (an APB gate 32 um from the nearest spare) | all pass |

Open: a build that passes every own check (20e misses the spare check: this placement put 15 registers into the
clock channel, which had no island; three islands on the channel's axis, f5cd9a6, bring the spare stage's farthest
register on 20e's placement from 38.1 to 21.6 um; 598cd01's layout with them, built in a clean clone, passes the
spare check at 21.55 um with setup +10.3 ps and hold +0.58 ps in the flow's own timing, `runs/21_rtl_repair.rst`,
but its sign-off was not run and its RTL lacks the mends of main), then its
sign-off with `--record` and `--release` from main, the
hand-off and the ECO trial on it, `make signoff` in a fresh clone, and the README's targets table, which still
gives Release 2.0. Hold at FF is thin on both builds (+0.13 and +0.055 ps). The nested enables (0.41 mW measured
on 20c) and LVT delay buffers are not in the flow.

## Release 2.0

Release 2.0 folds Release 1.4's patch into the source and builds the layout again from the RTL with Release 1.3's
flow and footprint. The fold was checked before any other RTL change: against Release 1.4's copy, `diff -r` showed
only `design.json`'s relocated paths, the model tests and the vector check passed, and synthesis gave `synth.v`
with the checksum of the copy's synthesis (`910c69be...`). The benches still named the copy's case folder, which
the `diff` could not show, and the unit benches had never been built with the new port; both were fixed on main
after the fold. The bench is now judged by the specification's window for `SATURATED`, with new cases at the exact limits
and between words (`tb/README.rst`, `tests/cases/README.rst`).

The worst path of Releases 1.3 and 1.4 ran from one bottom-select register of the 1024-point transform through a
fan-out tree of 513 leaf pins into an adder's carry chain. Four copies of it, each with a `keep` attribute, split
that into 129, 128, 128 and 128 leaf pins in `synth.v`. The same copies in the 512-point transform gave the
tree stage 20 ps more, but placed 9,583 um2 of functional cells (56.3%, over the utilization check's 56%), so
they were not adopted, and that transform's select broadcast is the worst path of run 18 (+5.5 ps at SS). The
first build of run 18 missed setup by 1.6 ps on a quarter-to-fast path after the ECO's legalization and route;
the new stage `flow/vt_swap.tcl` gave 27 gates on it and its neighbours their SLVT twins on the routed database,
with no wire changed (`doc/plan.rst`, Release 2.0 and Flow).

| Figure (sign-off unless named) | Run 17 (Release 1.4) | Run 18 (Release 2.0) |
|---|---|---|
| Setup at SS, hold at FF | +1.80 ps, +0.99 ps | +5.47 ps, +0.33 ps |
| Worst setup path | 1024-point select broadcast | 512-point select broadcast |
| Excepted endpoints, timed endpoints | 10,050, 31,055 | 10,064, 31,101 |
| Synthesized cells, cells after routing, cell area | 68,850, 81,036, 10,650 um2 | 69,052, 81,393, 10,741 um2 |
| Wire length, vias | 729,296 um | 746,907 um, 879,712 |
| Scan flops on the chains | 8,939 (five ECO registers on none) | 8,956 |
| Power at TT, of it the clock network | 46.48 mW, 5.29 mW | 47.00 mW, 5.75 mW |
| SLVT share | 10.6% | 10.8% |

Closed: `make signoff` in a fresh clone of the release commit (run 19), with every sign-off check in both modes at
SS, TT and FF and every own check, the crossing table, the reset-phase and long runs, the hand-off views with the
model check and its three bad inputs at both corners, the ECO stage's refusals and `frozen` on a moved register,
and the ECO trial's whole sign-off on run 19's database, SIGNOFF PASS with 30 checks including `frozen`,
`equiv` and `record` against Release 2.0's rows. Open or weak: the last global route left 36 gcells of overflow
that detailed routing cleared; setup at SS (+5.5 ps) and hold at FF (+0.33 ps) are thin; the last stage times both
corners in one session, which reads divided-clock crossings pessimistically; the clock network's +0.46 mW against
Release 1.4 was not traced; ten survivors of the seed 2 and seed 7 mutant draws have no test, because none of them
shows at the ports within the bench's time (two only at the 10 ms frame strobe), and each is listed with its
reason in `tb/README.rst`.

After the release commit, the bench's case `commit` moved its commit to 100 quarter cycles into 30 kHz symbol 2,
between the transform start and the first sample of 15 kHz symbol 1, so that a 15 kHz symbol that did not keep the
NCO shift of its transform start now fails the run (5b3806e; the expected words are unchanged). The specification
and the plan now give L15, the 15 kHz latency, as 9 `HB1_TAPS` + 60 quarter cycles, 267 at 23 taps, and the model
takes its default from that in place of 440 (384b3a2; every case regenerates unchanged). On run 19's build at
b2882a3, `signoff run --only lock,design,bench,coverage,mutants,gatesim` passed all six checks with the figures
above.

To rebuild from a clean clone: `make signoff`, then `make handoff`. Run 19 took 2 hours 33 minutes from the RTL to
the final timing at the flow's fixed thread counts (four or eight a stage), 42 minutes of sign-off and 9 minutes of own checks. `make handoff` took 15 minutes, the ECO trial's stage 22
minutes and its sign-off 38 minutes. The run
records are `runs/18_revision.rst` and `runs/19_release.rst`.

## Release 1.4

Release 1.4 (commit bff5261) added `STATUS.SATURATED` in the metal layers alone on Release 1.3's layout, with its
RTL, model and bench as a patch on a copy and a change list on 19 spares of islands `i77`, `i11` and `i22`
(`runs/17_saturated.rst`, `doc/plan.rst`). Its sign-off was the variant `fhc_slice-saturated`, whose rows stay in
`runs/signoff.csv`. Its patch, change list and configuration left main with Release 2.0 and stay in bff5261,
where `make signoff` rebuilds it.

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
base's. Both sign-offs ran in its `make signoff`, the base's first. For the integrator, Release 1.4 keeps the LEF and
the SDC files of Release 1.3 and changes the netlist, the SPEF, the Liberty models and the GDS
(`doc/integration.rst`, Release 1.4).

Its release run, `make signoff` at bff5261 in a clone whose base had been rebuilt from the RTL, took 2 hours
5 minutes.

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
floorplan and scan check with its bad copies (`check-floorplan-bad`), `signoff run --early` on the placed database, the spare stage with the
utilization check. A clean clone ran it in 17
minutes with an empty HOME (commit ddcfe3e, Release 1.0), in 17 minutes at commit 41fc239 (Release 1.2's
layout and records), in 15 minutes at commit 7cae473 (Release 1.3, with the spare stage), and in 19 minutes at
commit bff5261 (Release 1.4, with the ECO's patched copy), in 17 minutes at commit cadcf3a (its records), and
in 41 minutes at commit c15a127 (Release 2.0's RTL and flow, beside two sign-off runs and an ECO trial), in
18 minutes at commit 0f1029a (Release 2.0), in 20 minutes at b2882a3 (the bench's new commit placement, beside
the release run's flow), in 16 minutes at 7ce9236 (run 19's records) and in 14 minutes at 2fe245e (Release 2.1's
synthesis with clock gates, beside build 20e), in 13 minutes at f5cd9a6 (the clock channel's spare islands) and
in 22 minutes at fc6b3f7 (the RTL mends, the twelfth bench run and `check-floorplan-bad`, beside a layout run)
and in 21 minutes at d91d8d5 (the bench's check after `apb_presetn`, the commit sweep's target and the mended
clock stages, beside two layout runs and a sign-off);
at fb78aa8 it had failed in `check-shift`, since mended. `make ci` does not run a layout, so it does not show
that the mended RTL closes timing.

`make signoff` builds everything from the RTL to the GDS in `build/flow/` (stages `synth`, `floorplan`,
`scan`, `pdn`, `place`, `spares`, `cts`, `hold`, `grt`, `grt_hold_func`, `grt_hold`, `route`, `clock_repair`,
`clock_balance`, `eco_func`, `eco`, `vt_swap`, `final`, `gds`), writes the timing of each mode and corner (`make
timing-final`), runs the whole sign-off and then the project's own checks (`make own-checks`, described in
`tests/README.rst`), and exits with an error if either fails. `make clock-nets-STAGE` reports the designed
clock nets at a stage. `make CLOCK_TREE=builder signoff` builds the builder's clock tree of Releases 1.0 and
1.1 instead, without the two clock stages; the variable is in the key of every stage whose script reads it, so
the two trees never share a database.
`make eco-metal ECO_CHANGES=FILE` applies a change list to the final database with metal changes only, in
`build/eco_metal/NAME/`, and `signoff run signoff/fhc_slice_eco.toml -D trial=build/eco_metal/NAME` judges the
result with `frozen` against the base. The configuration's name is `fhc_slice`, so its sign-off runs with a work
folder of its own (`--out build/signoff/eco_trial`), outside `make signoff`, after the base's report is kept. `make vectors` regenerates `tests/cases/`. `make commit-sweep` runs run `apb` at every commit lead from 12 to 34 fast cycles (outside CI, about 8 minutes with the bench's build). `make long-run` replays a whole frame (outside CI, about two
minutes on the RTL; `LONG_NETLIST=build/flow/final.v` runs it on a netlist in about nine), and `make
reset-phase-gl` simulates the reset phases on the final netlist. `make enable-shares` simulates the workload on
the registers of synthesis with their enables and gives each register group's hold share, and `make
power-baseline POWER_NAME=... POWER_RUN=... POWER_REPORT=...` turns sign-off reports into `runs/power_baseline.rst`
and `runs/power_analysis.rst`. `signoff run signoff/fhc_slice_stage.toml --only power -D flow=FOLDER -D
stage=STAGE --out FOLDER` measures the power of a stage's database, and `make gate-enable-table` times every
clock gate's enable in both modes at SS, TT and FF (part of `make own-checks`). `make handoff` builds
the hand-off views in `build/handoff/` and checks the timing models against flat timing (`make
check-handoff-models`). The views are not committed because they are large and rebuilt from the committed
files; `runs/handoff_manifest.txt` lists them with their checksums. `make pictures
PICTURE_ODB=...` draws the layout and congestion pictures, and `make clock-picture PICTURE_ODB=...` the
clock trees (`runs/final_clock_tree.png`).
