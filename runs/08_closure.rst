Run 08: select trees, hold repair that sees setup, and an ECO on extracted parasitics
=====================================================================================

Run 07's ECO worked on timing without any wire parasitics. OpenROAD's ``extract_parasitics`` writes its
results into the database but does not annotate the timer; only a ``write_spef`` and ``read_spef`` round
trip does, as the flow's final stage already did. Timed that way, run 06's routed database (the input of
run 07's ECO) was far from what the ECO sessions had read:

===================== ============================ ============================
Run 06 ``route.odb``  ECO session (no wire RC)     extracted SPEF, one corner
===================== ============================ ============================
func setup, SS (ps)   +67.3                        -97.4 (role_fill into grid30_0)
func hold, FF (ps)    -15.1                        -88.0 (behind clkgate_split_2_58)
shift hold, FF (ps)   -35.4                        -16.1
slew over 320 ps, SS  not read                     247 pins
===================== ============================ ============================

So the ECOs of runs 06 and 07 repaired the wrong paths, and the hold buffers that cost run 07 its setup were
put there against zero-wire timing. Run 08 starts again from run 06's placed database (the RTL, floorplan
and placement are unchanged) with four changes.

Changes
-------

* **Select trees** (``flow/cts.tcl``). The placement repair buffers every net into trees of small buffers
  with 24 loads each, and the grid banks' role selects reached 256 write-data multiplexers along a memory's
  pin edge through five or six of them at up to 170 ps of slew. The role registers of both grid banks
  (``role_fill``, ``role_xform``, ``role_drain``) and the buffer selects of the grid fill units
  (``fill_buffer``) with 96 to 768 loads now get a tree of their own before the clock tree: one strong
  buffer in the middle and one buffer for each placement cluster of at most 24 loads. Nine registers
  qualified, with 121 to 416 loads behind 8 to 28 buffers, now 6 to 18 branches. A first trial rebuilt every register tree with 96 to 768 loads and lost 88 ps on the butterfly's
  tag bits, whose repair trees isolate their critical loads, so the fast-domain registers keep theirs.
* **Clock gates and leaf buffers** (``flow/cts.tcl``). A clock gate more than 40 um from its leaf buffer
  moves to the nearest leaf buffer of the same tree if that is at most half as far, and a leaf buffer more
  than 20 um from the middle of its loads moves there. Three gates moved in this run; no leaf buffer did.
* **Hold repair that sees setup** (``flow/hold.tcl``, ``flow/grt_hold.tcl``). The functional hold
  sessions load the slow corner beside the fast one, so that ``repair_timing -hold`` keeps the slow
  corner's setup slack. The divided clocks' latencies were checked in such a session on run 07's final
  database and match the single-corner figures at the fast corner.
* **ECO on extracted parasitics** (``flow/eco.tcl``, ``flow/extract.tcl``). The extraction runs in a
  session of its own and writes a SPEF file, since the extractor rewrites the wires that it reads (the
  detailed router crashed in runs 04 and 07 on such wires). The ECO session reads that file for each
  corner; a single ``read_spef`` in a two-corner session annotated only the fast corner. OpenROAD's
  repair commands cannot work on these parasitics (``EST-0104`` when estimates and a SPEF file are mixed,
  ``RSZ-0074`` on the guides loaded from the routed database), so the functional session makes its own
  changes: drivers of slew and load misses one size up and then a buffer halfway along the wire, the
  slowest gate of the worst setup path one size up while that helps, and buffers in front of every
  endpoint short of 15 ps of hold at either corner, as many as the endpoint's slow-corner setup slack
  allows. The shift session adds hold buffers the same way. Each session ends with an incremental
  detailed route of the nets that it changed, the untouched wires kept.

Before the run, the ECO was tried on run 06's routed database: functional hold went from -88.0 to
+0.2 ps and shift hold from -16.1 to +0.7 ps (extracted, one corner a session), and the incremental
route of 1,474 nets ended with no violation in 7 minutes.

Stages
------

Eight threads a stage, from run 06's placed database. Slack before routing is from placement or
global-route estimates; from the route on it is extracted, one mode and corner a session, except where a
two-corner ECO session is named.

================================ ========================================= ==============================
Stage                            Run 08                                    Run 06
================================ ========================================= ==============================
``cts``, setup after repair      -6.0 ps                                   -53.4 ps
``hold``                         4,807 buffers, hold +12.3, setup -5.9 ps  6,999 buffers
``grt``, setup after two rounds  -11.4 ps (-64.5 before repair)            -58.7 ps
``grt_hold_func``, ``grt_hold``  79 and 1,754 buffers                      105 and 2,070 buffers
``route``                        0 violations, 20 minutes                  0 violations, 28 minutes
``eco_func``                     see below, 12 minutes with its route      (blind ECO)
``eco`` (shift)                  12 hold buffers, 18 nets, 11 minutes      (blind ECO)
================================ ========================================= ==============================

The functional ECO session read setup -160.5 ps and hold -20.2 ps on the routed database (two-corner
session). Resizing 49 drivers and splitting 25 nets for slew took setup to -52.9 ps, sizing 14 gates on the
worst paths (mostly the select tree's small buffers) took it to +0.3 ps, and 32 hold buffers took hold to
+0.2 ps; the incremental route of 262 nets took 7 minutes and ended with no violation. The shift session,
with scan enable free so that the memories' clock gates pass the test clock, found six endpoints short of
the margin (the worst -2.2 ps), five of them ``grid30_2`` write-data pins and one a scan input, and gave
each two buffers.

``make timing-final`` (extracted, one mode and corner a session):

===================== ==================== ==================== ====================
Final database        Run 06               Run 07               Run 08
===================== ==================== ==================== ====================
func setup, SS (ps)   -114.7               -127.8               +0.7
func hold, FF (ps)    -196.5               -74.6                +0.4
shift hold, FF (ps)   -10.1                -16.8                +0.4
===================== ==================== ==================== ====================

Every cell of the crossing table (``runs/crossing_table.rst``) is now non-negative; the tightest is quarter
to fast, +14.6 ps of setup at SS and +25.1 ps of hold at FF.

Sign-off
--------

The whole ``signoff run signoff/fhc_slice.toml --record`` on run 08's final database took 43 minutes and
ended in SIGNOFF FAIL: 25 checks pass, ``clocks`` is open, and ``slack`` and ``electrical`` pass every item
and fail only because their pending rows had nothing left to cover, so both rows are removed.

============== ============================================== ==============================================
Check          Run 07                                         Run 08
============== ============================================== ==============================================
slack, setup   -127.8 ps at SS, 113 endpoints                 +0.73 ps (met at every corner and mode)
slack, hold    -74.6 ps at FF, 64 func and 50 shift ends      +0.36 ps (met at every corner and mode)
electrical     197 pins over 320 ps at SS, worst 663 ps       none over (met)
clocks         31 clock pins over 60 ps at TT, worst 99.7     27 clock pins over 60 ps at TT, worst 254.4
constrained    failed on a stale pending row only             pass
ir             0.70% on VDD, 0.63% on VSS                     0.84% on VDD (5.9 mV), 0.58% on VSS
power          45.4 mW at TT                                  45.1 mW at TT
routing, drc   0 violations, 741,936 um                       0 violations, 724,718 um, 858,347 vias
============== ============================================== ==============================================

The clock-pin slew misses sit behind two leaf buffers of the quarter and half trees whose registers the tree
builder grouped over 127 um (``clknet_leaf_73_clk_quarter``, the ``grid_fill30`` write data and the
combiner's output registers on the east edge, 264 ps at SS) and 110 um (``clknet_leaf_86_clk_half_regs``,
91 ps at SS). A leaf buffer there stands in the middle of its loads, so the move in the tree stage, which
looks only at that distance, did not touch them.

Own checks
----------

Scan shift, four-state reset, latency, utilization (55.9%) and SLVT share (10.0%) pass. The clock-tree check
fails at both corners:

============== ============================ ============================
Slow corner    Run 07                       Run 08
============== ============================ ============================
clk_fast       309.9 to 431.9 ps            280.6 to 357.1 ps
clk_half       364.2 to 412.0 ps            361.8 to 399.8 ps
clk_quarter    342.6 to 390.0 ps            341.8 to 440.8 ps
crossings      59.2 ps                      128.9 ps (quarter into grid30_1)
============== ============================ ============================

At the fast corner the quarter tree spreads over 91.4 ps and the quarter-to-fast crossing into
``grid30_1`` is 105.3 ps. The latest quarter leaves are the registers behind the two wide leaf buffers
above. The reset-phase simulation of this netlist passes (E0 + 2308 in all three phases, 87 s,
``runs/reset_phase_gl.rst``). ``make check-handoff-models`` still finds the earliest clock-to-output of
``apb_pready`` and ``apb_pslverr`` 11.5 and 10.7 ps later in the SS model than in the full design, and
four ``apb_pwdata`` setup figures 2.3 to 3.9 ps larger.

Next
----

Cut the two wide leaf clusters in the ECO, where their slew can be measured, and give the sizing a setup
margin so that the ECO's own routing cannot take the last picoseconds.
