Runs 24 and 25: the layout of main's RTL with the engines' fast load enable
===========================================================================

Run 24 is the first layout of main's RTL since 7b71ce0, in which each engine registers the transform-start pulse
in the fast domain and loads ``scale_run`` one fast cycle later (``runs/23_layout.rst`` gives the crossing miss
that this mends). It ran from synthesis with the flow of b79472f and was stopped in ``eco_func``, since its clock
balance had left quarter leaves beyond the window (below). Run 25 is a clone of run 24's build folder: synthesis,
floorplan, scan, power grid, placement and spares are run 24's, the tree stage and every later stage ran again with
the flow of e7650e3, and ``eco_func`` and every later stage once more with that of 8c8fa29 (four threads, eight in
the routing stages). Sign-off and the own checks ran from main at 8c8fa29. This is main's layout of record. Main's RTL has changed
since only in a comment of ``rtl/grid_bank.sv`` (5d70f9b), and a synthesis of it gave a ``synth.v``
byte-identical to run 25's (sha256 ``80451291...``).

Run 24: a small gate over a wide span
-------------------------------------

Run 24 synthesized 64,274 cells. After the tree stage the latest local tree of ``clk_quarter`` reached 417.0 ps at
SS (placement estimate, latest leaf 431.2 ps) and that of ``clk_half`` 404.9 ps. Global route gave -16.03 ps of
setup (TNS -44.46 ps), and detailed routing ended with 0 violations in about 33 minutes. ``clock_balance`` read its
leaves at fast 309.6 to 342.8, half 372.2 to 403.0 and quarter 382.1 to 423.9 ps before its moves and at fast
318.9 to 342.6, half 363.3 to 395.1 and quarter 354.1 to 403.2 ps after them, so the quarter window (350 to
400 ps) was still missed and the run was stopped.

The late quarter tree hung behind the clock gate ``_116224_`` of ``u_grid_bank30``, whose 12 registers
(``drain_valid``, ``open_buffer`` and ``open_symbol``) stand in two groups about 60 um apart. The tree stage split
gates by register count alone, so this gate stayed whole, and one of its leaves was placed 70 um from the gate
(local tree 418.1 ps). e7650e3 makes the stage also split a gate of under 24 registers whose registers span more
than 40 um, by the same k-means grouping as the larger gates. Applied to every gate, the span rule took the
engines' and ``u_hb1``'s gates from 153 to 262 copies and made the latest half local tree later (404.9 to
412.6 ps), so it is applied only to the small gates.

Run 25
------

On run 24's placement the span rule changed one gate: ``_116224_`` was split into two gates of 3 and 9 registers.
The first ``eco_func`` of run 25 sized ``clktap_clk_quarter_4_split``, the tap that ``clock_repair`` had split,
from BUFx16f to BUFx24, which overlapped ``u_ingress_parser/assembly[4][6]``: the clock stages leave their tree cells FIRM, so the ECO's
legalisation could not move the grown cell, and the final stage stopped on DPL-0033. 8c8fa29 sets every resized
FIRM tree cell PLACED for the ECO's legalisation and FIRM again after it; in this run it freed one cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 25
     - Run 23
   * - tree stage, leaves at SS (placement estimate)
     - fast 324.3 to 356.7, half 385.0 to 414.7, quarter 368.9 to 397.5 ps; latest local trees fast 334.0,
       half 404.9, quarter 386.0 ps
     - latest leaf fast 355.4, half 406.9, quarter 398.5 ps
   * - tree stage, setup after its repair
     - -0.28 ps, TNS -0.37 ps
     - -0.88 ps, TNS -2.09 ps (before its repair)
   * - global route
     - setup -3.96 ps, TNS -15.89 ps; 0 overflow
     - -18.46 ps, -37.69 ps
   * - detailed route
     - 0 violations, 28.6 minutes
     - 0 violations, 27 minutes
   * - ``clock_repair``
     - three repeaters (``clkfix_0`` to ``clkfix_2``) on ``clknet_gate_split_28_59`` (fast, 55.4 ps), and a
       split of ``clktap_clk_quarter_4`` (58.2 ps at ``clkfree_clk_quarter_4/A``)
     - two repeaters, no tap split
   * - ``clock_balance`` (its own reading, derates off)
     - before: fast 303.7 to 339.6, half 366.4 to 397.6, quarter 346.1 to 388.3 ps; after: fast 324.7 to
       345.3, half 362.2 to 391.6, quarter 357.3 to 391.9 ps; 114 lines of changes
     - fast 324.3 to 348.4, half 355.8 to 390.0, quarter 355.4 to 391.2 ps; 141 lines
   * - ``eco_func``
     - 2 hold buffers, 233 cells added or moved, 567 nets routed again, one resized tree cell freed for the
       legalisation; the shift ECO changed nothing
     - not recorded
   * - ``vt_swap``
     - setup at SS 1.4 to 12.7 ps, 10.7 ps after the recovery; hold at FF +0.46 ps; SLVT cells 8,141 to
       1,954; SS leakage 2.509 to 2.239 mW
     - +10.2 ps; hold +0.28 ps; SLVT 7,101 to 1,846
   * - ``final.timing`` (one corner a session)
     - func at SS: fast +11.9, half +10.7, quarter +21.7 ps, hold at SS at least +15.7 ps; hold at FF: fast
       +0.5, half +1.8, quarter +1.4, APB +11.2 ps; shift hold at FF +5.7 ps
     - fast +11.1, half +10.2, quarter +171.8 ps; hold at FF +0.3 ps

Sign-off
--------

``signoff run signoff/fhc_slice.toml --record --out build/signoff/fhc_slice`` from main at 8c8fa29 on run 25's
database; the rows of ``runs/signoff.csv`` are from this run::

    PASS  lock, size, structure, design, crossings, bench, coverage, placement, grid, lvs, power, macros,
          equiv, drc, ir, mutants, rtl, gatesim, electrical, parasitics, slack, corners, routing,
          constrained, clocks, sdc, exceptions, goals
    figures: synth_cells=64266 cell_area_um2=10268 wire_length_um=7.4095e+05 power_mw=43.715
             setup_slack_ns=0.010665 hold_slack_ns=0.000458 timed_endpoints=31383 excepted_endpoints=9990
    SIGNOFF PASS fhc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same command from main at e48ecc8 (after the comment change of 5d70f9b and the records of this run), with
``--out build/signoff/head``, ended in SIGNOFF PASS with 28 checks and wrote the same 16 figures, so
``runs/signoff.csv`` did not change.

Setup at SS is +10.67 ps (``u_serial_mac/port_b`` to ``u_serial_mac/sum[31]``), hold at FF +0.46 ps
(``u_ifft30/wdata[110]`` to the scan input of ``u_ifft30/result_word[0][137]``), in both modes. The size check
counts 60,311 cells without buffers and ties (at most 103,500). The clock-pin slew is 30.8 ps at TT on 8,948
pins, and the static drop 0.623% (4.36 mV) on VDD and 0.497% (3.48 mV) on VSS, with ideal supplies at the M9
pins. Power at TT over the workload bench is 43.715 mW (goal at most 45.20 mW). Coverage is 99.8% of lines and
99.3% of branches by the design's own bench, and the mutant survivors are 25 (all) and 102 and 106 (control), 29
of 30 and 18 of 20, as on run 23.

Own checks
----------

``make -k own-checks`` from main at 8c8fa29 on run 25's database, every check passing:

- scan chains: 8 chains, 8,946 flops (702 to 1,585 a chain), every bit after exactly its chain's length;
- reset X: control outputs known in all 6,024 sampled fast cycles after both resets; latency 3.50 to 4.00
  quarter cycles; utilization 54.8%; SLVT 2.5%;
- spares: 1,377 spares in 81 islands as the spare stage left them, every one of 9,266 registers within 22.79 um
  of a spare of each kind (limit 25 um);
- clock tree at SS and FF, clock slew in both modes at SS, TT and FF (11,654 pins, worst 55.4 ps at SS, 47.7 ps
  at TT and 45.8 ps at FF, at ``_116221_/CLK``), gate enables (318 gates, each timed in mode func with no
  negative slack).

``make check-clock-tree-slow``::

    clock         leaves  min (ps)  max (ps) skew (ps)
    clk_fast        3177     320.0     344.3      24.3
    clk_half        2971     364.6     397.7      33.1
    clk_quarter     2104     357.5     394.3      36.8
    launch       capture       worst skew (ps)  capture register
    clk_fast     clk_half                 74.6  u_grid_bank15/drain_rdata[65]$_DFF_P_
    clk_fast     clk_quarter              60.8  u_grid_bank15/fill_rdata[79]$_DFF_P_
    clk_half     clk_fast                -66.5  u_grid_bank15/grid15.grid15_0/u_ram
    clk_half     clk_quarter             -62.6  _116187_
    clk_quarter  clk_fast                -71.8  u_ifft30/read_word[0][179]$_DFFE_PP_
    clk_quarter  clk_half                -47.1  _116180_

At FF the insertion is fast 232, half 259 and quarter 261 ps and the worst crossing 41.1 ps (fast to half). The
quarter-to-fast crossing that run 23 missed at 88.1 ps, into the fast clock gate of ``u_ifft15/scale_run``, now
binds at a register, ``u_ifft30/read_word[0][179]``, at 71.8 ps. The worst captures of the half-to-quarter and
quarter-to-half crossings are quarter and half clock gates (``_116187_``, ``_116180_``), within 62.6 ps.

Other views of run 25
---------------------

- Crossing table (``make crossing-table CROSSING_RECORD=runs/25_crossing_table.rst``,
  ``25_crossing_table.rst``): every cell non-negative, tightest setup quarter to fast +14.7 ps at SS (run 23:
  +18.5 ps), tightest hold quarter to fast +32.5 ps at FF (run 23: +31.5 ps).
- ``make reset-phase-gl`` on run 25's ``final.v``: first egress strobe at E0 + 2308 fast cycles in release phases
  0, 1 and 2, as expected.
- ``make long-run LONG_NETLIST=build/flow/final.v``: 311,900 words over one frame and the start of the next as the
  model, none different (LONG RUN PASS in 411 s).
- Hand-off views: ``make handoff HANDOFF_RECORD=runs/25_handoff_manifest.txt`` built every view in 16 minutes
  (``25_handoff_manifest.txt``); its model check passed at SS (904 arc figures and 442 budget slacks, largest
  difference 0.31 ps) and at FF (0.18 ps), and the three bad inputs fail at both corners
  (``handoff_models.rst``). The LEF abstract and the SDC files have the checksums of Release 2.0's manifest
  (the LEF's, ``3ea0b077...``, is Release 1.3's); the GDS, netlist, SPEF and Liberty views are new.
- ``make integration-figures``: the clock table of ``doc/integration.rst`` (means at SS fast 315.0, half 360.7,
  quarter 354.4, APB 111.7 ps) and the chains of ``make check-scan-chains``.
- Pictures: ``25_final_layout.png`` and ``25_final_congestion.png`` (``make pictures
  PICTURE_ODB=build/flow/final.odb``). The global route has no gcell over its derated tracks; the busiest
  region is the channel between ``grid30_0`` and ``grid30_1`` (0.62 of its tracks).
- Not run on run 25: a metal-only ECO trial (``tests/cases/eco/trial.txt`` names Release 2.0's cells and runs
  at 0f1029a).
