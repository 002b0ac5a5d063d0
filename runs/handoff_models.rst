Hand-off models of runs 10, 15, 16, 18 and 25: early and late arcs on every timed port
======================================================================================

Main's layout (run 25)
----------------------

``make handoff HANDOFF_RECORD=runs/25_handoff_manifest.txt`` built every view from run 25's final database
(``final.odb`` sha256 ``fb3c486a...``, ``runs/25_layout.rst``) and ``make check-handoff-models`` passed at both
corners before the manifest was written:

====== =========== ============= ================== =========================
Corner Arc figures Budget slacks Largest difference Verdict
====== =========== ============= ================== =========================
SS     904         442           0.31 ps            ``HANDOFF MODELS PASS``
FF     904         442           0.18 ps            ``HANDOFF MODELS PASS``
====== =========== ============= ================== =========================

The LEF abstract and the SDC files have the checksums of Release 2.0's manifest. The three bad inputs were run on
run 25's models at each corner as a target of its own, and each failed with exit status 2::

    make check-handoff-model-SS HANDOFF_CASE=arc_moved
    over 2.0 ps: apb_pready setup slack flat 3948.22 models 3943.23
    over 2.0 ps: apb_pready late rise apb_pclk rise flat 365.68 models 370.67
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 2 misses, largest difference 4.99 ps (0.27 ps optimistic)

    make check-handoff-model-FF HANDOFF_CASE=arc_moved
    over 2.0 ps: apb_pready setup slack flat 4074.43 models 4069.43
    over 2.0 ps: apb_pready late rise apb_pclk rise flat 201.60 models 206.59
    HANDOFF MODELS FAIL: FF, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 2 misses, largest difference 4.99 ps (0.18 ps optimistic)

    make check-handoff-model-SS HANDOFF_CASE=arc_removed
    missing in the models: egress_strobe setup slack (flat 1468.04 ps)
    missing in the models: egress_strobe hold slack (flat 214.81 ps)
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 6 misses, largest difference 0.31 ps (0.27 ps optimistic)

    make check-handoff-model-FF HANDOFF_CASE=arc_removed
    missing in the models: egress_strobe setup slack (flat 1586.97 ps)
    missing in the models: egress_strobe hold slack (flat 107.19 ps)
    HANDOFF MODELS FAIL: FF, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 6 misses, largest difference 0.18 ps (0.18 ps optimistic)

    make check-handoff-model-SS HANDOFF_CASE=wrong_clock
    over 2.0 ps: egress_data[0] setup slack flat 1494.05 models 9632.07
    over 2.0 ps: egress_data[10] setup slack flat 1492.35 models 9630.37
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 66 misses, largest difference 8138.03 ps (8138.03 ps optimistic)

    make check-handoff-model-FF HANDOFF_CASE=wrong_clock
    over 2.0 ps: egress_data[0] setup slack flat 1601.51 models 9739.51
    over 2.0 ps: egress_data[10] setup slack flat 1601.97 models 9739.98
    HANDOFF MODELS FAIL: FF, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 66 misses, largest difference 8138.02 ps (8138.02 ps optimistic)

Release 2.0 (run 18)
--------------------

``make handoff`` built every view from run 18's final database (``final.odb`` sha256 ``4a158f47...``, flow of
commit 5da166c) and ``make check-handoff-models`` passed at both corners before the manifest was written:

====== =========== ============= ================== =========================
Corner Arc figures Budget slacks Largest difference Verdict
====== =========== ============= ================== =========================
SS     904         442           0.41 ps            ``HANDOFF MODELS PASS``
FF     904         442           0.21 ps            ``HANDOFF MODELS PASS``
====== =========== ============= ================== =========================

The LEF abstract and the SDC files have Release 1.3's checksums, since the footprint and the pins are kept. The
three bad inputs were run on run 18's models at each corner as a target of its own, and each failed with exit
status 2::

    make check-handoff-model-SS HANDOFF_CASE=arc_moved
    over 2.0 ps: apb_pready setup slack flat 3936.07 models 3931.08
    over 2.0 ps: apb_pready late rise apb_pclk rise flat 399.83 models 404.82
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 2 misses, largest difference 4.99 ps (0.41 ps optimistic)

    make check-handoff-model-FF HANDOFF_CASE=arc_moved
    over 2.0 ps: apb_pready setup slack flat 4067.73 models 4062.69
    over 2.0 ps: apb_pready late rise apb_pclk rise flat 226.77 models 231.81
    HANDOFF MODELS FAIL: FF, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 2 misses, largest difference 5.04 ps (0.20 ps optimistic)

    make check-handoff-model-SS HANDOFF_CASE=arc_removed
    missing in the models: egress_strobe setup slack (flat 1375.41 ps)
    missing in the models: egress_strobe hold slack (flat 312.86 ps)
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 6 misses, largest difference 0.41 ps (0.41 ps optimistic)

    make check-handoff-model-FF HANDOFF_CASE=arc_removed
    missing in the models: egress_strobe setup slack (flat 1545.65 ps)
    missing in the models: egress_strobe hold slack (flat 147.95 ps)
    HANDOFF MODELS FAIL: FF, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 6 misses, largest difference 0.21 ps (0.20 ps optimistic)

    make check-handoff-model-SS HANDOFF_CASE=wrong_clock
    over 2.0 ps: egress_data[0] setup slack flat 1475.42 models 9613.45
    over 2.0 ps: egress_data[10] setup slack flat 1478.83 models 9616.86
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 66 misses, largest difference 8138.03 ps (8138.03 ps optimistic)

    make check-handoff-model-FF HANDOFF_CASE=wrong_clock
    over 2.0 ps: egress_data[0] setup slack flat 1589.51 models 9727.52
    over 2.0 ps: egress_data[10] setup slack flat 1591.05 models 9729.06
    HANDOFF MODELS FAIL: FF, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 66 misses, largest difference 8138.03 ps (8138.03 ps optimistic)

Release 1.3 (run 16)
--------------------

``make handoff`` built every view from run 16's final database (``final.odb`` sha256 ``c5c48d86...``, flow of
commit 5db8e20, with the spare cells) and ``make check-handoff-models`` passed at both corners before the
manifest was written:

====== =========== ============= ================== =========================
Corner Arc figures Budget slacks Largest difference Verdict
====== =========== ============= ================== =========================
SS     904         442           0.26 ps            ``HANDOFF MODELS PASS``
FF     904         442           0.14 ps            ``HANDOFF MODELS PASS``
====== =========== ============= ================== =========================

The LEF abstract has Release 1.2's checksum, since the spares add no pin and change no outline. The three bad
inputs were run again on run 16's models, and each failed at SS (exit status 2, make stopping there before
FF)::

    make check-handoff-models HANDOFF_CASE=arc_moved
    over 2.0 ps: apb_pready setup slack flat 3978.00 models 3973.01
    over 2.0 ps: apb_pready late rise apb_pclk rise flat 356.62 models 361.61
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 2 misses, largest difference 4.99 ps (0.20 ps optimistic)

    make check-handoff-models HANDOFF_CASE=arc_removed
    missing in the models: egress_strobe setup slack (flat 1469.84 ps)
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 6 misses, largest difference 0.26 ps (0.20 ps optimistic)

    make check-handoff-models HANDOFF_CASE=wrong_clock
    over 2.0 ps: egress_data[0] setup slack flat 1479.30 models 9617.33
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 66 misses, largest difference 8138.04 ps (8138.04 ps optimistic)

Release 1.2 (run 15)
--------------------

``make handoff`` built every view from run 15's final database (``final.odb`` sha256 ``e0246f42...``, flow of
commit 3686768) with the same generator and check as Release 1.1 below, and ``make check-handoff-models``
passed at both corners before the manifest was written (``handoff_manifest.txt``):

====== =========== ============= ================== =========================
Corner Arc figures Budget slacks Largest difference Verdict
====== =========== ============= ================== =========================
SS     904         442           0.24 ps            ``HANDOFF MODELS PASS``
FF     904         442           0.13 ps            ``HANDOFF MODELS PASS``
====== =========== ============= ================== =========================

34 port sides have no arc by constraint at each corner, as before, and no figure is missing. The three bad inputs
were not run again on run 15's models; the check's code is unchanged since they failed it on run 10's.

Release 1.1 (run 10)
--------------------

Release 1.0 handed over one Liberty model a corner, written by ``write_timing_model`` from run 10's final
database. Its check (``make check-handoff-models``) failed on six figures: the earliest clock-to-output of
``apb_pready`` and ``apb_pslverr`` was 11.3 and 10.7 ps later in the SS model than in flat timing (5.8 and
5.3 ps at FF), and two ``apb_pwdata`` setup figures were 3.2 to 3.9 ps larger at FF. The flat search found
no early path for 74 APB figures, which stayed unchecked, and the quarter-rate ports had no arcs at all.
These runs replace the models and the check. The layout is unchanged: every view but the models and the new
SDC lines has the checksum of Release 1.0 (``runs/handoff_manifest.txt``).

Causes
------

**The 74 missing early figures were a fault of the check.** It gave each port its clock with Tcl's
``string match`` against patterns such as ``apb_paddr[*]``, in which the brackets are a character class
that matches only a literal ``*``. Every bit of ``apb_paddr``, ``apb_pwdata`` and ``apb_prdata`` therefore
got a budget on ``clk_fast``. The functional SDC declares hold false from ``clk_fast`` to ``clk_apb``, so
no early path was left from those 10 + 32 + 32 bits, and their setup figures were read from the
``set_max_delay -ignore_clock_latency`` bound between the two clocks rather than against ``apb_pclk``. The
3.2 to 3.9 ps setup differences at FF came from those bound paths. With a budget on ``clk_apb`` the same
session finds an early path at each of them (``apb_paddr[5]`` at SS: 73 ps to
``u_apb_regs/request_addr[3]``). The new check takes every port's clock, budget, bound, hold false path and
case value from the SDC that the timer holds (``write_sdc`` of the loaded view), so no port list is typed
in twice.

**The late early clock-to-output is how write_timing_model works.** It writes one arc for each output
transition, from the latest path, so the early side is lost. The models are now generated from flat timing
(``flow/handoff_model.tcl``, ``flow/handoff_liberty.py``): a late and an early library for each corner,
with setup and hold over six input slews (5 to 160 ps) and clock-to-output and output slew over seven loads
(0.36 to 23.04 fF). ``write_timing_model`` still runs, only for the pins, their capacitance, the area and
the clock-tree arcs.

**The quarter-rate ports need the divider's edge relation.** A small OpenSTA 3.1.0 run (the timer of
OpenROAD 26Q2) read a cell with a ``generated_clock`` group whose ``divided_by`` is 4. It parsed the file
without a message and created no clock: ``all_clocks`` held only the clock defined by the SDC. The same
reader also passes over an unknown group in silence. The models therefore give these ports arcs from the
``clk_fast`` pin, with the divider and the quarter-rate tree inside, and the top adds four multicycle lines
(``constraints/fhc_slice_top_func.sdc``). A second experiment confirmed how the two libraries are read:
with ``read_liberty -max`` and ``-min``, max paths and setup checks take the late library and min paths
and hold checks the early one.

Three timer effects had to be allowed for on the way:

* A ``set_load`` after ``read_spef`` is not timed as one before it. At SS, 10 fF on ``apb_pready`` gave
  328.1 ps after the SPEF and 331.7 ps before it. The generator sets each load and reads the SPEF again.
* The timer adds an output pin's capacitance to the load it looks up. With the 0.3 to 0.7 fF that
  ``write_timing_model`` gives the outputs, every clock-to-output came out 2 to 5 ps late, so the generated
  output pins have no capacitance.
* An output budget with a reference pin counts from other arrivals at that register than an input budget
  does (360.8 and 356.0 ps at SS for ``clk_quarter``, where the register's early and late arrivals are 352.4
  and 364.3 ps). The check reads the latencies from the flat paths instead of assuming them.

Results
-------

``make -j2 handoff`` on run 10's database, which ran both checks before writing the manifest::

    HANDOFF MODELS PASS: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 0 misses, largest difference 0.23 ps (0.23 ps optimistic)
    HANDOFF MODELS PASS: FF, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 0 misses, largest difference 0.15 ps (0.15 ps optimistic)

The figures are compared at 30 ps input slew and 10 fF, between the models' index points, without derates
and without clock reconvergence pessimism removal. The 904 figures are 262 setup, 242 hold, 200 late and
200 early ones on 452 port sides. The 442 slacks are the setup and hold slack of all 221 port budgets, the
141 quarter-rate ones among them, timed through the models with ``fhc_slice_top_func.sdc`` and the
specification's budgets.

====== ============================================ ============ ============= =============
Corner Figure                                       Release 1.0  Flat (ps)     Models (ps)
====== ============================================ ============ ============= =============
SS     ``apb_pready`` earliest clock-to-output      325.11       313.83        313.81
SS     ``apb_pslverr`` earliest clock-to-output     319.24       308.59        308.57
FF     ``apb_pready`` earliest clock-to-output      187.07       181.26        181.25
FF     ``apb_pslverr`` earliest clock-to-output     185.00       179.73        179.77
FF     ``apb_pwdata[5]`` setup                      77.33        85.43         85.42
FF     ``apb_pwdata[7]`` setup                      102.67       109.99        109.98
SS     ``apb_paddr[5]`` hold                        not checked  30.36         30.44
SS     ``egress_data[0]`` latest clock-to-output    no arc       574.57        574.56
SS     ``s_axis_tdata[0]`` setup                    no arc       -217.78       -217.78
SS     ``s_axis_tdata[0]`` hold                     no arc       257.37        257.37
====== ============================================ ============ ============= =============

The Release 1.0 setup figures of ``apb_pwdata`` were read from the bound path described above, so they are
not the figures against ``apb_pclk`` that the models now give.

Bad inputs
----------

``tests/cases/handoff/bad_input.py`` copies the models and the SDC lines of one corner with one fault into
the work folder, and the check then runs on the copies. Each case failed at both corners (exit status 2
from make). The lines below are from SS.

``make check-handoff-models HANDOFF_CASE=arc_moved`` (latest clock-to-output of ``apb_pready`` rising 5 ps
later)::

    over 2.0 ps: apb_pready setup slack flat 3977.61 models 3972.62
    over 2.0 ps: apb_pready late rise apb_pclk rise flat 331.68 models 336.67
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 2 misses, largest difference 4.99 ps (0.23 ps optimistic)

``make check-handoff-models HANDOFF_CASE=arc_removed`` (the clock-to-output arc of ``egress_strobe``
removed from both libraries)::

    missing in the models: egress_strobe setup slack (flat 1467.19 ps)
    missing in the models: egress_strobe hold slack (flat 216.47 ps)
    missing in the models: egress_strobe late rise clk_fast rise (flat 601.97 ps)
    missing in the models: egress_strobe late fall clk_fast rise (flat 596.31 ps)
    missing in the models: egress_strobe early rise clk_fast rise (flat 585.90 ps)
    missing in the models: egress_strobe early fall clk_fast rise (flat 580.42 ps)
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 6 misses, largest difference 0.23 ps (0.23 ps optimistic)

``make check-handoff-models HANDOFF_CASE=wrong_clock`` (the two output multicycles counted on the capturing
clock, ``-end`` for ``-start``). No arc changes, and the setup slack of each of the 66 quarter-rate outputs
grows by 8138 ps, which is about 11.75 ns allowed for 3.617 ns::

    over 2.0 ps: egress_data[0] setup slack flat 1494.59 models 9632.62
    over 2.0 ps: egress_strobe setup slack flat 1467.19 models 9605.22
    over 2.0 ps: s_axis_tready setup slack flat 1629.86 models 9767.88
    HANDOFF MODELS FAIL: SS, 904 arc figures and 442 budget slacks against the full design, 34 port sides without an arc, 66 misses, largest difference 8138.03 ps (8138.03 ps optimistic)

Not run
-------

``make handoff`` was not run from a clean clone, and sign-off was not run again, since the layout and its
views are those of run 10. ``make -j2 handoff`` took 7 minutes with the two corners' generator sessions side
by side at four threads each, and a second run wrote a manifest identical to the first. A flat check session
takes about one minute. The models were not read by any timer other than OpenSTA 3.1.0.
