Run 20: Release 2.1, power recovery
===================================

Run 20 is Release 2.1's layout: Release 2.0's RTL, unchanged, built again from the RTL on Release 2.0's die and
pins with clock gates that synthesis makes (commit cf59255 for synthesis, ``make`` on main for the later stages).
Four builds were made side by side at eight threads a stage to judge the measures of ``runs/power_analysis.rst``
in their order, each in a build folder of its own, and each was measured through ``clock_balance`` by sign-off's
``power`` check alone (``signoff/fhc_slice_stage.toml``: extracted parasitics, the workload on the netlist, at TT).
Build 20a went on to a final layout, which failed sign-off on its APB gates (below); 20b, 20c and 20d are the
trials. Build 20e, with main's synthesis (the APB registers ungated), was started after 20a's sign-off and is
the candidate for the release (below).

.. list-table::
   :header-rows: 1

   * - Build
     - Measures
     - Result
   * - run 19 (Release 2.0) at ``clock_balance``
     - none
     - 47.005 mW (clock network 5.754, registers 3.594, combinational 2.672, memories 34.984)
   * - 20a
     - M1: a clock gate for each group of at least eight registers on a root clock (fast, half, quarter and
       APB) that share an enable, 98 new gates on 3,628 registers, synthesized cell area 7,836 against
       8,368 um\ :sup:`2`
     - 43.726 mW at ``clock_balance`` (clock network 4.030, registers 2.110, combinational 2.601, memories
       34.985): 3.279 mW less. Leaves after ``clock_balance`` inside every window (fast 324.0 to 341.3, half
       358.1 to 385.1, quarter 355.0 to 387.6 ps at SS). Went on to the final layout below.
   * - 20b
     - M1 and M2, the registers with an enable behind the RTL's gates moved to the gate's clock with the two
       enables ANDed (2,147 registers of the transforms, 146 gates in all)
     - stopped at global route, to give its cores to 20c and 20d
   * - 20c
     - M1 without the APB registers, and M2 (124 gates in synthesis, synthesized cell area 7,620 um\ :sup:`2`)
     - 43.315 mW at ``clock_balance``, 0.411 mW under 20a. The tree stage read -0.14 ps and global route -22.1 ps
       with no overflow, but after routing and clock repair (11 repeaters, four on top-tree nets of the quarter
       clock whose pins read 55 to 74 ps) local trees stood at up to 408 ps (fast) and 468 ps (quarter) where the
       tree stage had put them at 357 and 406 ps. ``clock_balance`` delays early trees only and left them at up to
       387 and 445 ps, past the windows, so the build was not taken on. Whether the nested gates or the route
       caused the late top trees was not found.
   * - 20e
     - M1 without the APB registers (76 new gates, synthesized cell area 7,916 um\ :sup:`2`)
     - 43.533 mW at ``clock_balance``; leaves fast 324.3 to 341.2, half 354.2 to 388.0, quarter 355.6 to 395.3 ps
       at SS. Went on to the final layout below.
   * - 20d
     - 20c with LVT delay buffers in the balancing (M4, part)
     - ``clock_balance`` stopped in detailed routing on DRT-1231 (``u_ingress_parser/prb_mantissa[2]`` ``SI``
       without an access point beside a new delay buffer); not measured

Build 20a from the RTL to the final layout
------------------------------------------

Build 20a ran from 18:26 to 19:58 through ``clock_balance`` with the flow of cf59255, and from 21:39 to 22:15 on
from there with the flow of 0b6adf9, whose synthesis and scan stages gave the same ``synth.v`` and ``scan.odb``
again. Both parts ran beside the trials, at eight threads a stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synth
     - 18:26
     - 63,002 cells, 107 clock gates (98 new, 9 of the RTL), 7,836 um\ :sup:`2` of cells (8,368 at Release 2.0)
   * - floorplan, scan
     - 18:27
     - die pinned at 289.44 x 146.88 um; every pin where Release 2.0 has it (the 245 pin shapes of the floorplan
       compared); 8,956 scan flops, the test pins of 107 gates on ``scan_enable``
   * - place, spares
     - 18:38
     - 64,835 functional cells of 8,906 um\ :sup:`2` (54.62% with the macros, 55.09% with the spares)
   * - cts
     - 18:43
     - worst setup -25.3 ps at the tree stage (run 18: -23.7 ps)
   * - grt, grt_hold
     - 19:03
     - worst setup -26.7 ps at global route (run 18: -88.6 ps), no overflow in any of the stage's three global
       routes
   * - route
     - 19:30
     - 0 violations
   * - clock_repair
     - 19:44
     - 205 clock pins over 55 ps at SS, 203 of them APB register pins behind the new APB gates (55.0 to
       110.1 ps), each given a repeater
   * - clock_balance
     - 19:58
     - 110 moves, 163 nets routed again; leaves fast 324.0 to 341.3, half 358.1 to 385.1, quarter 355.0 to 387.6
       ps at SS before the new route
   * - eco_func, eco
     - 22:09
     - setup -171.3 ps and hold -72.6 ps after extraction (run 18: -269.1 ps); 106 drivers resized, 63 nets split,
       325 SLVT swaps, 5 sized gates, 1,048 hold buffers; 1,699 nets routed again to 0 violations; +11.4 ps setup,
       +0.1 ps hold
   * - vt_swap
     - 22:13
     - setup +11.1 ps before, no setup swap; recovery gave SLVT data gates their LVT twins back, 8,166 SLVT cells
       to 2,218, setup +10.1 ps at SS, hold +0.13 ps at FF in both modes
   * - final, gds
     - 22:15
     - final timing one corner a session: setup +10.1 ps at SS (``clk_half``), hold +0.1 ps at FF (``clk_fast``)

Sign-off and own checks of build 20a
------------------------------------

``signoff run signoff/fhc_slice.toml --record`` on build 20a (22:18 to 22:54): SIGNOFF FAIL with 26 checks
passed, ``goals`` among them (``power_mw`` 43.636 against at most 45.20), and two failed:

* ``clocks``: 15 of 8,958 register clock pins over 60 ps at TT in both modes, worst 82.8 ps at
  ``u_apb_regs/eaxc_id[1]``, all behind APB gates;
* ``electrical``: ``clkgate_split_26_3/GCLK`` at 95.8 fF at TT and 106.2 fF at FF (at most 92.16 fF), a copy of
  the APB gate of the committed configuration (301 registers).

Setup +10.07 ps at SS and hold +0.13 ps at FF (``slack``, 36 of 36), ``equiv``, ``rtl``, ``crossings``,
``bench`` (15), ``gatesim`` (22 of 22), ``mutants``, ``coverage``, ``ir``, ``drc`` and ``lvs`` passed. The rows
it wrote were not kept, since the build is not the release. ``make own-checks`` (exit 2): the scan check (8
chains, 8,956 flops, 356 clock gates taking ``SE`` from ``scan_enable``), reset, latency, utilization, SLVT
(2.8%), the clock-tree windows at SS and FF (fast up to 347 ps, half up to 385 ps, quarter up to 395 ps, crossing
skew 76.1 ps at SS and 43.9 ps at FF) and the gate enables (356 gates, worst setup +335.8 ps at SS, worst hold
+50.2 ps at FF) passed; the clock slew failed on 226 APB tree pins over 60 ps (up to 240.1 ps at SS, at the inputs
of the clock-repair stage's repeaters), and the spares failed on an APB gate up to 32.5 um from the nearest spare
of a kind. The reset-phase run on 20a's netlist gave E0 + 2308 in all three phases.

The APB gates drive their registers without a leaf level, since the tree builder makes the APB tree and gives a
gated net no buffers, and the repair stage's one repeater for each pin left the slew at the repeaters' inputs.
Build 20e leaves the APB registers ungated (about 0.07 mW of 20a's 3.28 mW saving, from its report's APB registers and
clock network).

Build 20e
---------

Build 20e is 20a's flow with main's synthesis at fb78aa8, in a clone of its own, from 22:35 to 00:39: 85 clock
gates in synthesis (76 new), 8,986 um\ :sup:`2` of placed functional cells (54.8%), -0.17 ps at the tree stage,
-142.5 ps at global route with no overflow, 4 clock pins over 55 ps at clock repair, 68 balance moves. The ECO
left +10.1 ps and +0.1 ps; ``vt_swap`` swapped 18 gates to SLVT for setup and gave 6,024 SLVT gates their LVT
twins back (7,846 SLVT cells to 1,822), with setup +10.1 ps at SS and hold +0.06 ps at FF in its own timing.

``signoff run signoff/fhc_slice.toml --record`` in that clone (00:39 to 01:16): SIGNOFF PASS with 27 checks,
``goals`` among them: ``power_mw`` 43.433 (the goal is at most 45.20, Release 2.0 47.00), setup +10.10 ps at SS,
hold +0.055 ps at FF, ``clocks``, ``electrical``, ``equiv``, ``rtl``, ``crossings``, ``bench`` (15),
``gatesim`` (22 of 22), ``mutants``, ``coverage``, ``ir``, ``drc``, ``lvs`` and ``routing``. ``lock`` had nothing
to compare there (the clone has no lock folder beside it), and the rows it wrote were not kept.

``make own-checks`` (exit 2): scan (8 chains, 8,956 flops, 321 gates on ``scan_enable``), reset, latency,
utilization (54.8%), SLVT (2.3%), the clock-tree windows (fast up to 350 ps, half up to 388 ps, quarter up to
397 ps at SS, crossing skew 76.8 ps at SS and 46.6 ps at FF), clock slew in both modes at SS, TT and FF (worst
53.8 ps on 11,595 pins) and the gate enables (321 gates, worst setup +362.0 ps at SS, worst hold +58.0 ps at FF)
passed. The spare check failed: 15 registers lie more than 25 um from the nearest spare of some kind, up to
33.2 um (``u_grid_fill30/fill_wdata``), and at the spare stage itself one register was 38.1 um from the nearest
``sdfh``. The islands stand on a fixed grid, and this placement put registers in a gap of it. The hold margin at
FF (+0.055 ps) is thinner than Release 2.0's (+0.33 ps).

