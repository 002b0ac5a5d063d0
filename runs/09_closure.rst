Run 09: wide leaf clusters cut at the tree stage, and a setup margin in the ECO
==============================================================================

Run 08 (``08_closure.rst``) met setup, hold, slew and load at every corner in both modes, and left
sign-off's ``clocks`` check open: 27 clock pins over the 60 ps slew limit at TT, the worst 254.4 ps, all
behind leaf buffers whose registers the tree builder had grouped over more than its 60 um cluster
diameter (``clknet_leaf_73_clk_quarter`` over 127 um, ``clknet_leaf_86_clk_half_regs`` over 110 um). Its
ECO also stopped sizing at +0.3 ps of setup, and the final database kept only +0.7 ps.

Changes
-------

* **Wide leaf clusters** (``flow/cts.tcl``). A leaf buffer whose loads spread over more than 60 um along
  either axis gets a copy of itself for every 40 um of that spread; the loads are cut into groups in order
  along the axis, and each buffer goes to the load nearest the middle of its group. This replaces the move
  of a leaf buffer to the middle of its loads, which had found nothing to do in run 08 because a wide
  cluster's buffer already stands in its middle.
* **Setup margin in the ECO** (``flow/eco.tcl``). The sizing goes on until the worst setup slack at the slow
  corner reaches 10 ps, sixty swaps at most.

Two tries failed first. Cutting the wide leaves in the ECO, on run 08's routed database, put new clock
buffers among routed registers, and the incremental route stopped after 60 iterations with 19 shorts, most of
them between a leaf buffer that the cut's middle had put on ``grid30_1``'s edge and the macro. Taking each
buffer to the load nearest its group's middle left 6 to 13 shorts at the new buffers' pins after 58
iterations. Both were stopped, and the cut moved to the tree stage, where the router meets the new buffers
with everything else.

On run 06's placed database (as in run 08), the tree stage cut seven leaves:

==================================== ====== ================ ======
Leaf buffer                          Loads  Spread (um)      Groups
==================================== ====== ================ ======
``clkbuf_leaf_73_clk_quarter``       24     127.3 x 17.0     4
``clkbuf_leaf_86_clk_half_regs``     24     111.7 x 23.8     3
``clkbuf_leaf_88_clk_quarter``       3      82.3 x 15.4      3
``clkbuf_leaf_57_clk_quarter``       24     75.6 x 8.6       2
``clkbuf_leaf_70_clk_quarter``       24     69.1 x 19.4      2
``clkbuf_leaf_93_clk_half_regs``     19     63.5 x 14.6      2
``clkbuf_leaf_6_clk_half_regs``      24     61.9 x 18.6      2
==================================== ====== ================ ======

Stages
------

Eight threads a stage, from run 06's placed database, as run 08.

================================ ======================================= =======================================
Stage                            Run 08                                  Run 09
================================ ======================================= =======================================
``cts``, setup after repair      -6.0 ps                                 -6.0 ps
``grt``, setup after two rounds  -11.4 ps                                -13.8 ps
``route``                        0 violations, 20 minutes                0 violations, 28 minutes
``eco_func``, setup sizing       -52.9 to +0.3 ps, 14 gates              to -10.4 ps, 17 gates in 60 tries
``eco_func``, hold buffers       32                                      62
``eco`` (shift), hold buffers    12                                      0
================================ ======================================= =======================================

The sizing ran out of tries at -10.4 ps on the butterfly's tag paths of the 512-point engine, and the final
database has -13.4 ps of setup at SS on 27 endpoints (``make timing-final``); hold is met in both modes.

Sign-off
--------

The whole sign-off run took 40 minutes, beside another one, and ended in SIGNOFF OPEN against the pending
rows of its checkout (those of run 07): 25 checks pass, and slack, clocks and electrical fail.

============== ============================================ ============================================
Check          Run 08                                       Run 09
============== ============================================ ============================================
slack, setup   +0.73 ps                                     -13.4 ps at SS on 27 endpoints (``u_ifft15``
                                                            tag bits into the butterfly)
slack, hold    +0.36 ps                                     +0.72 ps
electrical     none over                                    one pin at 329.4 ps against 320 ps at SS
                                                            (``grid30`` drain read data)
clocks         27 clock pins over 60 ps at TT, worst 254.4  3 clock pins over 60 ps at TT, worst 79.1
============== ============================================ ============================================

The crossing table of this database has one negative cell, quarter to fast setup at SS (-1.9 ps), and the
reset-phase simulation of its netlist passes (E0 + 2308 in all three phases, 118 s). The committed crossing
table, hand-off manifest, pictures and recorded figures stay those of run 08.

The clock-tree check (slow corner) gives ``clk_fast`` 278.4 to 358.4 ps, ``clk_half`` 363.9 to 433.2 ps
and ``clk_quarter`` 341.9 to 397.4 ps, with the worst crossing 119.1 ps (fast into the ``grid30`` drain
read data); at the fast corner the worst crossing is 90.2 ps. The half tree is later than in run 08 (399.8
ps). The copies of its cut leaves hang on the old leaves' parents, whose nets now reach across up to 110 um,
which is the likely cause; it was not traced further.

A clean build of run 08's flow
------------------------------

``make signoff`` was run on a clean clone of 974233e (run 08's flow). Synthesis, floorplan, scan, supply
grid and placement came out bit for bit as in run 08. From the tree stage on the databases differ, though
the tree stage's reports are the same, and the build ended differently: its ECO stopped sizing at -41.3 ps,
and sign-off found setup -27.0 ps at SS on 34 endpoints (``role_xform`` of the grid30 bank into
``u_ifft30`` read data), three pins at 324.7 ps against the 320 ps slew limit, 30 clock pins over 60 ps at
TT (worst 81.6 ps), and failed ``record``, whose setup figure (0.73 ps) the rebuild did not repeat. The
flow is therefore not reproducible from the tree stage on at eight threads, and run 08's closure of setup
was not a property of its flow.

Next
----

* Find what makes the tree stage's database differ between two builds of the same inputs, and pin it.
* The ECO's sizing takes one gate of the single worst path a try and stalls where several paths share the
  worst slack. It needs to work on every endpoint below the margin, or hand the remaining paths to the
  resizer once the ECO session can give it routed parasitics.
* Hang the copies of a cut leaf on a buffer near their group, so that the half tree keeps its insertion.
