Run 23: the mends' layout with a tap plan bounded in span
========================================================

Run 23 lays out main's RTL (the mends of the receive window and the configuration commit, as in run 22) with the
flow of 768dded, whose tree stage keeps every tap's loads within 40 um. It is a clone of 22c's build folder, so
synthesis, floorplan, scan, power grid, placement and spares are 22c's, and every stage from the tree stage on ran
again (four threads, eight in the routing stages). Sign-off and the own checks ran from main at b937d87, whose
flow and RTL are 768dded's. This is main's layout of record.

The tree stage's mend
---------------------

In 22c the k-means grouping of a clock's tap loads gave ``clktap_clk_quarter_14`` seven loads over 61.4 um, and
the free-branch buffer ``clkfree_clk_quarter_9`` hung 52 um below the tap (runs 22 and 22c, ``22_layout.rst``).
768dded halves the widest group and merges the two groups whose union spans least, until every group spans at most
40 um; the fast and half taps of 22c spanned at most 38.9 um. On this placement the stage halved clk_quarter's
groups twice (61.4 and 46.6 um) and merged two pairs over 18.0 and 26.7 um; the widest quarter tap now spans
32.6 um (``build/flow/cts/plan.rpt``). The fast and half plans are unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 22c
   * - tree stage, latest leaf at SS (placement estimate)
     - fast 355.4, half 406.9, quarter 398.5 ps
     - 355.4, 406.9, 411.4 ps
   * - tree stage, setup before its repair
     - -0.88 ps, TNS -2.09 ps
     - -0.77 ps, TNS -1.98 ps
   * - global route
     - setup -18.46 ps, TNS -37.69 ps
     - -23.23 ps, -58.64 ps
   * - detailed route
     - 0 violations, 27 minutes
     - 0 violations, 32 minutes
   * - ``clock_repair``
     - two repeaters (``clkfree_clk_quarter_1`` at 56.1 ps, ``clktop_clk_quarter_1_1`` at 66.9 ps), no tap split
     - six repeaters, three in series behind ``clktap_clk_quarter_14`` (run 22), then a split tap (22b)
   * - ``clock_balance`` (its own reading after the moves, derates off)
     - fast 324.3 to 348.4, half 355.8 to 390.0, quarter 355.4 to 391.2 ps; 141 lines of changes
     - quarter 357.3 to 404.4 ps
   * - ``vt_swap``
     - setup +10.2 ps before and after; hold at FF +0.28 ps (func), +0.03 ps (shift); SLVT cells 7,101 to
       1,846; SS leakage 2.453 to 2.220 mW
     - +10.2 ps; SLVT 7,175 to 1,888
   * - ``final.timing`` (one corner a session)
     - func at SS: fast +11.1, half +10.2, quarter +171.8 ps; hold at FF +0.3 ps (half), +0.6 ps (quarter),
       +2.1 ps (fast), +9.4 ps (shift)
     - fast +10.2, half +10.8 ps; hold +1.1 ps

Sign-off
--------

``signoff run signoff/fhc_slice.toml --record --out build/signoff/fhc_slice`` from main at b937d87 on run 23's
database; the rows of ``runs/signoff.csv`` are from this run::

    PASS  lock, size, structure, design, placement, crossings, bench, coverage, grid, lvs, macros, power, drc,
          equiv, ir, mutants, gatesim, rtl, routing, electrical, parasitics, slack, corners, constrained,
          clocks, sdc, exceptions, goals
    figures: synth_cells=64331 cell_area_um2=10306 wire_length_um=7.4177e+05 power_mw=43.646
             setup_slack_ns=0.010176 hold_slack_ns=2.8e-05 timed_endpoints=31375 excepted_endpoints=9988
    SIGNOFF PASS fhc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF is +0.028 ps, thinner than 22c's +0.36 ps. The mutant survivors are 25 (all) and 102 and 106
(control), 29 of 30 and 18 of 20, as on 22c.

Own checks
----------

``make -k own-checks`` from main at b937d87 on run 23's database:

- pass: scan chains (8 chains, 8,944 flops), reset X (6,024 sampled fast cycles), latency (3.50 to 4.00 quarter
  cycles), utilization (54.8%), SLVT (2.4%), spares (1,377 in 81 islands, every register within 25 um), clock
  tree at FF (crossing skew 51.0 ps), gate enables (317 gates), and all six clock-slew checks: 11,631 pins,
  worst 54.1 ps at SS, 51.5 ps at TT and 51.3 ps at FF, on ``clktop_clk_quarter_1_1/A`` (72.5 ps in 22c).
- fail: ``make check-clock-tree-slow``, on one crossing alone::

    clock         leaves  min (ps)  max (ps) skew (ps)
    clk_fast        3175     323.6     345.7      22.2
    clk_half        2971     355.2     390.7      35.5
    clk_quarter     2104     355.4     399.4      44.0
    launch       capture       worst skew (ps)  capture register
    clk_quarter  clk_fast                -88.1  _116335_
    clk_half     clk_quarter             -61.9  _116357_
      clk_quarter to clk_fast crossing skew -88.1 ps over 80

Every leaf is in its window now (22c: 141 quarter leaves and 2 fast leaves outside), and the quarter clock's latest
leaf came from 410 to 399.4 ps. The miss is a clock gate: ``_116335_`` is an ICGx2 of ``clk_fast`` whose enable
comes from ``u_symbol_timer/xform15_start`` (a quarter register) through one inverter and one AND gate. The check
counts a gate as a capture register of its enable. The gate stands one level below its tap, so its clock pin
is reached at about 311 ps at SS (through ``clktap_clk_fast_4`` and the balance's ``clkbal_4_60``). The
launching register sits on ``clkleaf_clk_quarter_106`` under ``clkfree_clk_quarter_2``, which the balance put
behind a delay buffer (``clkbal_8_353``, 26.7 ps at SS), to 399.4 ps. The balance brings each local tree to
its clock's window and does not read crossings. A gate-level capture 20 to 35 ps before its clock's leaves
therefore leaves a quarter launcher at most about 390 ps before the 80 ps limit binds. 22c missed this crossing
at -84.0 ps too, behind the slower tap.

The gated registers are ``u_ifft15/scale_run``, loaded by ``ifft_engine`` when ``xform_start && !xform_seen``:
the mend of the commit rule (a symbol's scaling taken in its transform-start quarter cycle) made the quarter-rate
pulse the enable of a fast-clock gate in both engines. Design review R6 rests on fast-clock gate enables coming
from fast registers, so the miss starts in the RTL. Two mends were found and neither was run:

- RTL: take the load's enable from fast registers alone, for example the pulse registered once in the fast
  domain. The settings change only at quarter edges, so by reading the RTL a load one fast cycle later inside
  the same quarter cycle would take the same set; this was not simulated. A new run from synthesis, with the bench and ``make commit-sweep`` again.
- Flow: ``clock_balance`` gives a local tree whose registers launch into a gate's enable on another clock a late
  bound of that gate's arrival plus 80 ps less a margin. A run from ``clock_balance``, about 1.5 hours to the GDS
  and 40 minutes of sign-off; R6's measure would still not hold in the RTL.

Other views of run 23
---------------------

- Crossing table (``make crossing-table CROSSING_RECORD=runs/23_crossing_table.rst``,
  ``23_crossing_table.rst``): every cell non-negative, tightest setup quarter to fast +18.5 ps at SS (Release
  2.0: +38.8 ps), tightest hold quarter to fast +31.5 ps at FF.
- ``make reset-phase-gl`` on run 23's ``final.v``: first egress strobe at E0 + 2308 fast cycles in release
  phases 0, 1 and 2, as expected.
- Hand-off views: ``make handoff HANDOFF_RECORD=runs/23_handoff_manifest.txt`` built every view
  (``23_handoff_manifest.txt``); its model check passed at SS (904 arc figures and 442 budget slacks, largest
  difference 0.27 ps) and at FF (0.15 ps). The LEF abstract and the SDC files have the checksums of
  ``handoff_manifest.txt`` (Release 2.0; the LEF's is Release 1.3's, ``3ea0b077...``); the GDS, netlist, SPEF and
  Liberty views are new.
- Pictures: ``23_final_layout.png`` and ``23_final_congestion.png`` (``make pictures
  PICTURE_ODB=build/flow/final.odb``).
- ``make long-run LONG_NETLIST=build/flow/final.v``: 311,900 words over 11 subframe starts compared with the
  model, none different (LONG RUN PASS in 391 s).
- Not run on run 23: a metal-only ECO trial (``tests/cases/eco/trial.txt`` names Release 2.0's cells and runs
  at 0f1029a).
