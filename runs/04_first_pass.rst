Run 04: clock trees, routing, GDS and the first whole sign-off run
==================================================================

The netlist of run 03 (RTL of 6845080) was taken through the new stages (commits 14d9728 to 148f16c):
``cts``, ``hold``, ``grt``, ``route``, ``final`` and ``gds``, eight threads a stage. A trial on the older netlist came
first and decided three changes, described below. Every figure here is at the slow corner (SS) for setup
and the fast corner (FF) for hold, one corner a session, unless it says otherwise. Paths that touch a
memory rest on its typical-only view and are estimates.

Trial on the older netlist
--------------------------

The trial loaded both corners in one session for repair, as the stock flow does. Its hold repair after the
tree found 2,281 endpoints and inserted 904 buffers, and at global route it still found 1,732 endpoints at
-170 ps. Timing the same database one corner a session showed one hold miss (-11 ps) at the fast corner. With
both corners loaded, the timer gives the divided clocks the slow corner's latency up to the divider at the
fast corner as well, so repair chased misses that do not exist. Hold is now repaired in a fast-corner session
of its own (``flow/hold.tcl``) and setup in slow-corner sessions.

The trial's global route gave -298 ps on the read data of ``grid30_2``: each memory output reaches the
fill, drain and transform registers of its part, up to 300 um apart, and its net was one unbuffered wire
with 600 ps of RC. The memory model's fixed clock-to-output delay gave repair no reason to buffer it. The
tree stage now buffers every wire over 80 um first (1,147 wires, 1,192 buffers).

Hold repair in the trial also put three buffers between the quarter divider and its clock mux, where the
divider output also feeds fast-domain logic. Each mux now has an inverter of its own on the divider output,
and both nets are kept from repair.

Clock trees
-----------

Arrival at the flip-flops after the tree, slow corner with the 5% derate, from ``build/flow/cts/arrival_final.rpt``:

============ ======= ========== =========== ==========
Clock        Flops   Min (ps)   Mean (ps)   Max (ps)
============ ======= ========== =========== ==========
clk_fast     3,136   424        472         543
clk_half     2,969   522        545         623
clk_quarter  2,114   488        515         558
clk_apb      702     187        199         222
============ ======= ========== =========== ==========

The trees miss the plan's leaf windows (fast 320 to 350 ps, divided 350 to 400 ps) and its 80 ps skew by
a wide margin (R6). The tree builder balanced the gated branches of the two transform engines, whose gates
carry 1,118 and 1,791 registers, by delaying the other branches, and the divided trees start about 130 ps
after the root at the divider. The memories were delayed by three to five buffers each to within 30 ps of
the mean of their registers.

Hold and global route
---------------------

The fast-corner hold stage found 3,628 endpoints (worst -218 ps, the divider into ``divided_release``) and
inserted 5,184 buffers (+1.6% area). Global route then ran two rounds of setup repair, each followed by a
full route, because incremental routing stopped with ``GRT-0228`` (an edge usage of 65,535)::

    before repair           worst slack max -296.97
    round 1, after reroute  worst slack max -291.31
    round 2, after reroute  worst slack max -69.46

The first reroute detoured some repaired nets over the memory row, where M4 is blocked (a 600 um route for
a 72 um span), and the second round rebuffered them. Global route had no overflow in any round, and the
busiest pin channel (grid30_0 | grid30_1) used 57% of its tracks (``runs/grt_congestion.png``).

Detailed route and the ECO
--------------------------

Detailed routing took 32 minutes and ended with no violations: 686,668 um of wire and 832,495 vias.
Before the ECO, the final database timed as follows with extracted parasitics (``make timing-final``)::

    func, slow: clk_fast setup -26.2 ps (21 endpoints), clk_quarter setup -45.9 ps (4)
    func, fast: hold -56.4 ps, 275 endpoints, TNS -3,498 ps
    shift, fast: hold -86.7 ps, 39 endpoints

The hold misses at the fast corner came back after the global-route setup repair, which sped up paths that
the hold stage had padded. The ECO stage (``flow/eco.tcl``) repairs hold on the routed database with
extracted parasitics at the fast corner and keeps every placed cell where it is. Its repair left one
endpoint at -8 ps (from -30 ps, 1,326 endpoints) and 1,242 nets to route again, but the first attempt died
without a message during the router's guide step, and the second had not finished its first detailed
routing pass after 40 minutes and was stopped. The final stage therefore takes the routed database, and the
ECO is not in the chain yet.

Whole sign-off runs
-------------------

The first ``signoff run signoff/fhc_slice.toml`` (20 minutes) passed lock, design, bench,
coverage, size, equiv, placement, macros, grid, parasitics, gatesim (20 of 20), corners, power and LVS.
It failed:

- structure: ``apb_paddr[1:0]`` unread, and crossings: 508 crossings without an entry. Both were
  configuration. With the entries of commit 148f16c, a rerun of these two checks on the same database
  passed.
- slack: setup -46 ps at SS (25 endpoints, the read data of ``grid30_2`` into ``fill_rdata``), hold at FF
  -56 ps (272 endpoints), and in shift mode 1,259 hold misses at FF, most of them functional data paths
  into the D inputs of scan flops. Shift holds scan enable high, so those paths are not captured. The shift
  SDC now sets them false, and gives the reason.
- electrical: 137 pins over the 320 ps slew limit at SS, the worst (640 ps) on the divider's output net,
  which the tree stage keeps from repair.

The second whole run, with the crossing entries and the first form of the shift-mode false path
(``--record``, which wrote ``runs/signoff.csv``), gave SIGNOFF FAIL with 24 checks passing, among them
structure, crossings, equiv, rtl, gatesim, coverage, mutants, placement, routing, grid, IR drop (0.48%), power
(43.6 mW, 35.0 mW of it the memories' stated figures), DRC and LVS. It failed:

- slack: as above in function mode; in shift mode 992 hold misses at FF (-56 ps), now on scan-input paths
  between adjacent flops.
- clocks: 20 clock pins at 247.5 ps of slew at TT against 60 ps, behind one leaf buffer of the quarter tree.
- electrical: as in the first run.
- constrained: the false path on scan-flop D inputs also removed the bound on the APB crossings into D in
  shift mode. It is now narrowed to launches on ``clk_shift`` outside the APB registers, which has not been
  through a whole run yet.

The project's own checks on the same database (``make own-checks``): the scan shift simulation passed (8
chains, 8,921 flops), the 30 kHz latency 3.5 to 4.0 quarter cycles, utilization 55.7% placed, SLVT 10.2%.
The four-state reset check and both clock-tree checks failed (insertion 568 ps on ``clk_fast`` at SS,
crossing skew up to 172.7 ps), and the clock-slew check was skipped because the SDC sets no clock-path
limit. ``runs/crossing_table.rst`` gives the worst slack for each ordered pair of fast, half and quarter at
both corners on this database: the fast-to-quarter setup miss (-45.9 ps) is the memory read path, and the
quarter-to-fast hold miss at FF (-33.0 ps) is one of the hold misses above.

Not done in this run: the hold ECO, the scan-input hold misses, and any change to the clock trees for R6.
