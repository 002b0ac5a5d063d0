Run 22: layout of the receive-window and commit mends
====================================================

Run 22 lays out main's RTL with the mends of the receive window and the configuration commit and the four kept
copies of the engine's read-mux select (fc6b3f7), from synthesis to the GDS, each build in a clone of its own at
four threads (eight in the routing stages). Three builds share the stages up to detailed routing:

- 22, from 03a16bd: the whole flow.
- 22b, from ef69339: from ``clock_repair`` on, with the over-slew pins of a tap moved to a second tap. Stopped
  during the ECO once 22c was started.
- 22c, from d91d8d5: from ``clock_balance`` on (22b's ``clock_repair``), with the balance reading extracted
  wires again in each round. The layout of record.

Stages up to detailed routing
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 64,339 cells; four copies of ``read_select`` in each grid bank
   * - placement
     - 65,925 cells, 54.8% utilization; setup at SS with ideal clocks -154.9 ps (fast), -95.9 ps (half)
   * - clock trees, hold
     - worst setup -0.77 ps, hold -3.49 ps before the stage's repair
   * - global route
     - setup -23.23 ps (``u_grid_bank30/read_select3[0]`` to ``u_ifft30/read_word[0][457]``), -167.2 ps in run 21
       and -114.8 ps on 598cd01's layout; TNS -58.6 ps
   * - hold at global route
     - func worst hold +15.0 ps, shift -1.48 ps before the stage's repair
   * - detailed route
     - 0 violations, 32 minutes

The copies did what they were put in for: the read-mux select went from -167.2 to -23.2 ps at global route, and
the flow's post-route ECO closed the rest.

Run 22: the trees behind one tap read early
-------------------------------------------

``clock_repair`` put six repeaters in, three of them in series behind ``clktap_clk_quarter_14``, whose net runs
from (185, 88) um to a free-branch buffer at (164, 36) um and read 88.4 ps at that pin. It routed without
``DRT-1231`` (the retry of 03a16bd was not needed). ``clock_balance`` then read the quarter clock's latest local
tree at 407.4 ps, and the final design was::

    final, func mode, slow corner:  fast +10.2 ps, half +10.7 ps, quarter +161.1 ps setup; hold +15.2 ps and up
    final, func mode, fast corner:  hold +0.2 ps (quarter), +1.1 ps (fast and half)
    vt_swap: SLVT cells 7,220 to 1,897, SS leakage 2.458 to 2.220 mW

``make check-clock-tree-slow`` on its final database failed::

    clk_quarter insertion 430.3 ps over 420
    clk_quarter: 128 leaves outside 350 to 400 ps
    clk_half to clk_quarter crossing skew -93.0 ps over 80
    clk_quarter to clk_fast crossing skew -98.7 ps over 80

The seven local trees behind that tap were 14 to 23 ps later on the final extraction than in the balance's own
reading, and every other tree within 10 ps. The stage's extraction of its own result gave the same arrivals as the
final one (``clkfree_clk_quarter_9``'s registers at 426.5 to 429.6 ps), so the balance itself misread them. On that
database a delay tried in front of ``clkfree_clk_quarter_9`` and undone took its leaves from 429.6 to 420.8 ps and
one tried in front of ``clkfree_clk_quarter_13`` its input pin from 354.4 to 340.3 ps: a pin that is disconnected
and connected again loses its extracted wire for the rest of the session. ``read_spef`` again (31 s) brought both
back to 429.6 and 354.4 ps.

Mends (in main):

- ef69339: ``clock_repair`` moves a tap's over-slew pins to a second tap of the same size, fed from the tap's
  input net and placed at their centre, in place of repeaters in series.
- d91d8d5: ``clock_balance`` reads the stage's SPEF again at the start of each window round and before its final
  reading, tries sizing before any move that reconnects a pin, and a late local tree tries no move that adds
  delay.

``signoff run`` on run 22's database (from its clone, before the bench change of 708592d) passed 28 checks:
``lock``, ``size``, ``structure``, ``design``, ``crossings``,
``bench``, ``coverage``, ``lvs``, ``placement``, ``power``, ``grid``, ``equiv``, ``drc``, ``ir``, ``macros``,
``gatesim``, ``mutants``, ``rtl``, ``electrical``, ``parasitics``, ``slack``, ``corners``, ``routing``, ``constrained``, ``clocks``, ``sdc``, ``exceptions`` and ``goals`` (43.64 mW at TT). It ended in SIGNOFF FAIL on ``record`` alone, whose rows are Release 2.0's (synthesized cells, cell area, excepted endpoints and power differ beyond their margins); no rows were recorded from it.

Run 22c
-------

22b's ``clock_repair`` moved the three over-slew pins of ``clktap_clk_quarter_14`` to
``clktap_clk_quarter_14_split`` at (168.0, 65.9) um, the centre of those pins, and routed without ``DRT-1231``.
22c's ``clock_balance`` read the quarter trees at 357.3 to 423.7 ps before its moves (the far trees behind the new
tap at 394.6 to 402.3 ps, the four that stayed on the old tap at 402.3 to 423.7 ps, later than in run 22) and at
357.3 to 404.4 ps after them, ``clkgate_split_19_10`` and ``clkfree_clk_quarter_10`` still over the range.

.. list-table::
   :header-rows: 1

   * - Stage of 22c
     - Figure
   * - ``eco_func``, ``eco``
     - 26 and 56 hold buffers, 553 and 82 nets routed again
   * - ``vt_swap``
     - setup +10.3 ps before recovery, +10.2 ps after; hold at FF +1.09 ps (func), +0.36 ps (shift); SLVT cells
       7,175 to 1,888; SS leakage 2.452 to 2.217 mW
   * - ``final.timing``
     - func at SS: fast +10.2, half +10.8, quarter +177.9 ps; hold at FF +1.1 ps (func), +6.1 ps (shift)
   * - own checks (``make -k own-checks`` from main at 490ce59 on 22c's database)
     - pass: scan chains (8 chains, 8,944 flops), reset X, latency (3.50 to 4.00), utilization (54.8%), SLVT
       (2.4%), spares (1,377 in 81 islands, every register within 25 um), clock tree at FF (quarter 277 ps,
       crossing skew 58.0 ps), gate enables. Fail: clock tree at SS and clock slew, below.

``make check-clock-tree-slow``::

    clk_fast: 2 leaves outside 320 to 350 ps
    clk_quarter: 141 leaves outside 350 to 400 ps
    clk_half to clk_quarter crossing skew -90.5 ps over 80
    clk_quarter to clk_fast crossing skew -84.0 ps over 80
    CLOCK TREE FAIL (slow corner): insertion clk_fast 349 ps, clk_half 392 ps, clk_quarter 410 ps

``make check-clock-slew-func-slow``: 11,597 pins, worst 72.5 ps at ``clktap_clk_quarter_14_split/A``, two over
60 ps (69.7 ps at TT, 70.2 ps at FF). The second tap hangs on the top-level net about 66 um from that net's
driver (``clktop_clk_quarter_3_7`` at (234.4, 87.8) um), and that branch is now the slow wire.

What these show: the quarter clock's latest leaf came from 430.3 ps (run 22) to 410 ps, and the balance's
reading (404.4 ps) now comes within 6 ps of the final extraction, but the cause lies upstream of both stages. The tree stage placed
``clkfree_clk_quarter_9`` at (163.9, 35.9) um, about the centre of its nine leaves (kept copies of the read-mux
select in ``u_grid_bank30``, seven of them 26 to 33 um up), 52 um below its tap, and the tap's net read 88.4 ps
at that pin in run 22. A mend belongs in the tree stage's plan (a tap near those leaves, or the copies held
together by placement), which needs a run from the tree stage; none was started.

Sign-off of 22c
~~~~~~~~~~~~~~~

``signoff run signoff/fhc_slice.toml --record --out build/signoff/fhc_slice`` from main at 490ce59 on 22c's
database (the rows of ``runs/signoff.csv`` are from this run)::

    PASS  lock, size, structure, design, placement, crossings, bench, coverage, grid, lvs, macros, power, drc,
          equiv, ir, mutants, gatesim, rtl, routing, electrical, parasitics, slack, corners, constrained,
          clocks, sdc, exceptions, goals
    figures: synth_cells=64331 cell_area_um2=10259 wire_length_um=7.4028e+05 power_mw=43.593
             setup_slack_ns=0.010221 hold_slack_ns=0.00036 timed_endpoints=31375 excepted_endpoints=9988
    SIGNOFF PASS fhc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off passes, 43.593 mW under the power goal of 45.20 mW among its goals, but the project's own checks do not:
the clock tree at SS and the six clock-slew checks fail as above. Not run on 22c: the hand-off views, the
crossing table, ``make long-run`` and ``make reset-phase-gl`` on its netlist, and a metal-only ECO trial
(``tests/cases/eco/trial.txt`` names Release 2.0's cells and runs at 0f1029a).

