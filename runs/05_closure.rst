Run 05: clock-tree rework, read-capture placement and hold after the last setup repair
======================================================================================

The RTL of ab45b9d (divider registers that drive only their clock multiplexers, and the divider stop that
closes the ports from power-up) was taken through the reworked stages with eight threads a stage, in a
checkout of ab45b9d with the flow changes of f729c51 to 619d2ce. Setup figures are at the slow corner and
hold figures at the fast corner, one corner a session, and tree figures come from
``scripts/check_clock_tree.py`` with derates off. Paths that touch a memory rest on its typical-only view.

Placement
---------

The fill, drain and engine read capture registers (1,536) were first legalised into an 8.64 um fence above
their memory group after global placement, with their selects (4,603 cells). That pulled thousands of
cells out of place. Five global-route rounds on the tree database then left 5,078 gcells of overflow at the
mouths of the two grid30 pin channels, with 1,190,012 um of wire, where the tree database of run 04 gave 191
and 765,225 um under the same probe. The registers are now placed first, 40 rows deep and evenly spaced
over the band (5.13 um apart for the 30 kHz group), and the placer puts the selects and the rest around
them. The placed database then gave 62 gcells of overflow after five rounds and 817,086 um.

====================================== ============ ============
Placed database (``place.odb``)        Run 04       Run 05
====================================== ============ ============
Cells                                  69,830       70,529
Cell area (um2)                        9,359        9,410
Utilization (``check-utilisation``)    55.7%        55.9%
====================================== ============ ============

Clock trees
-----------

The divider registers, their inverters and the bypass multiplexers are fixed at the top of the clock
channel, sized up in SLVT, with a BUFx12 after each multiplexer and another at the clock pin. Each clock
gate with more than 24 registers was split into one gate per placement cluster (k-means on the register
locations): 720 registers of the first half-band into 30 gates, and 1,116 and 1,789 engine registers into
47 and 75 gates. Each twiddle memory got a gate of its own. The SDC now sets a 60 ps clock-path slew
limit.

Tree check at the slow corner on the tree database (placement parasitics, derates off):

============ ============================ ============================ ==========
Clock        Run 04 leaves (ps)           Run 05 leaves (ps)           Limit (ps)
============ ============================ ============================ ==========
clk_fast     insertion 568                311.3 to 370.5               350
clk_half     insertion 546                381.1 to 411.2               420
clk_quarter  insertion 522                350.9 to 388.8               420
============ ============================ ============================ ==========

Skew within each tree is 59.2, 30.0 and 37.9 ps. The worst crossings are half to fast at -92.3 ps (a
grid30 memory clock pin against the half-rate registers that drive it) and fast to half at 88.5 ps
(``drain_rdata``), against 80. Run 04 had 163.8 ps. The fast corner passes (261, 271 and 255 ps, worst
crossing 55.0 ps). Two things limit the slow corner. The fast tree spreads over 59 ps, so its leaves
cannot all sit in the 320 to 350 ps window, and the fast tree is delayed by one buffer (about 30 ps)
to bring its mean within 40 ps of the divided trees. The tree builder also took the split clock gates for
macros and clustered them up to 168 um apart (next section).

The tree stage's setup repair ended at -48.7 ps, on a carry chain of the 512-point butterfly (``tag`` to
``diff_q_s1``) whose launch gate reaches its registers 62 ps after the capture gate, both split from the
same engine gate.

Global route
------------

With a quarter of every layer held back, global routing of the hold database stopped after 50 rounds with
483 gcells still over capacity on M4 and M6 in the grid30_0 and grid30_1 pin channel (``GRT-0116``). That
channel holds about 3,000 cells beside both macros' M4 pins. Holding back 15% of M4 and M6 left 54 gcells
after the first route, which the stage now leaves to the detailed router. Setup at global route::

    before repair                       worst slack max -373.05
    round 1, after repair               -155.6
    round 2, after repair               -45.7
    round 2, after the second route     worst slack max -166.60, tns -961.55

The worst paths run from the quarter-rate role select (``role_xform``) of the grid30 bank to the engine's
capture registers (``read_word``), through a select tree of 256 loads spread over the band, and the
second route detoured two of its nets (a BUFx2 stage of 335 ps). The repair and the route fight each
other, as in run 04.

Hold after global route
-----------------------

The functional-mode hold repair on global-route parasitics (-63.4 ps on the memory write-data pins) had
not finished after 25 minutes on one thread and was stopped. On placement estimates with a 15 ps margin
the functional mode went from -9.2 to +11.9 ps and shift from -19.4 ps. Global-route parasitics after that
show -135.6 ps in shift, on scan paths whose capture gate hangs on ``clkbuf_leaf_29_clk_fast``. That
leaf buffer sits in the grid30_0 and grid30_1 pin channel and drives clock gates in the 15 kHz pin channel
and in the grid30_2 channel, 150 um apart over the memories, so its net takes 155 ps at the fast corner.
The tree builder treats clock gates as macros and clusters them up to 168 um wide by default.

A trial tree with the gates clustered like registers (``-macro_clustering_size 8
-macro_clustering_max_diameter 40``) on the same placed database did worse: 89.3 ps of skew in the fast
tree and 99.9 ps across fast to half after the tree, 159 gcells of overflow after the first global route
(54 before), and -488.9 ps before and -256.8 ps after the first setup repair at global route. It was
stopped there and is not in the flow.

Detailed route
--------------

The global route at the end of the hold stage left 128 gcells over capacity (54, 61 and 70 after the
three routes of the global-route stage). Detailed routing started from it with eight threads. Violations
after each iteration went 24,522, 4,656, 3,747, 208, 51, then 17 by the eighth and 6 from the 29th on.
After 50 iterations and about 105 minutes it still had 6 and was stopped, so there is no
routed database of run 05.

Not done
--------

The ECO, the final database, the GDS and a whole sign-off run of this netlist are not in this record,
and neither are the crossing table, the hand-off views and the reset-phase simulation of its routed
netlist. The next run takes the tree settings and the capture placement as they are, and has to clear the
pin channel between grid30_0 and grid30_1 (overflow and the leaf buffer that spans three channels) before
detailed routing.
