Run 21: first layout of the receive-window and commit mends
===========================================================

Main's RTL now judges a section at the quarter edge that accepts the last byte of its header, hands a buffer
to the engine only once the ingress owes it no PRB accepted before the transform start, keeps the datapath's
set through ``rst_n`` so that ``COMMIT`` shows only commits that were written, takes every per-symbol setting
in the transform-start quarter cycle, and gives symbol 0 the set in place one quarter edge after the datapath
leaves reset. These changes need a new layout from the RTL. No layout of them has been finished yet.

Before the mends: the flow of 598cd01
-------------------------------------

The build folders of earlier work were lost with the machine, so 598cd01 (the power-recovery flow with the
three spare islands of the clock channel, f5cd9a6) was built from the RTL in a clean clone, from 08:30 to 10:55
at four threads. It is the first layout with those islands.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 63,880 cells (sign-off ``size`` with the present limits: PASS, 63,872 synthesized against 103,500)
   * - global route
     - setup -114.8 ps before the post-route stages (``u_grid_bank30/role_fill`` to the grid macro)
   * - ``vt_swap``
     - setup +12.4 ps before recovery, +10.3 ps after; hold at FF +0.58 ps; SLVT cells 8,229 to 1,969
   * - ``final.timing``
     - func at SS: fast +10.4, half +10.3, quarter +219.7 ps; hold at FF down to +0.6 ps (quarter)
   * - ``make check-spares`` on ``final.odb``
     - SPARES PASS, 1,377 spares in 81 islands, every register within 21.55 um of a spare of each kind

Its sign-off and the other own checks were not run. The RTL of that layout lacks the mends below, so it is
not a candidate.

Run 21
------

Run 21 started from 6854079 (the mends before the select copies) in a clone of its own at 09:30. Synthesis gave
64,042 cells. At global route the worst setup path was -167.2 ps::

    Startpoint: u_grid_bank30/role_xform[0]$_SDFFE_PP1P_ (clk_quarter)
    Endpoint: u_ifft30/read_word[0][415]$_DFFE_PP_ (clk_fast)
     81.64  580.17 v place5175/Y (BUFx2_ASAP7_75t_L)
    113.77  873.30 ^ fanout7031/Y (BUFx2_ASAP7_75t_L)
    228.11 1289.14 v place4151/Y (BUFx2_ASAP7_75t_L)
      -167.16   slack (VIOLATED)

Every violating path started at ``role_xform``, the select of the engine's read mux over the three grid
macros, which has one fast cycle from the quarter edge that changes it. The same path was -35.0 ps at global
route on 598cd01's layout, so the placement of the larger parser moved the mux's fan-out further apart. The
stage ``clock_repair`` then stopped on ``DRT-1231`` (no access point for the SE pin of
``u_apb_regs/rot_inc_long[4]``), and the run was not continued.

Fix taken into main (fc6b3f7): four kept copies of the select in ``grid_bank``, each driving a quarter of the
read word, as Release 2.0 did for the 1024-point transform's bottom select. The layout with it has not been
run, so whether the copies are enough, and whether ``DRT-1231`` comes back, is open.

Function of main at fc6b3f7
---------------------------

``signoff run signoff/fhc_slice.toml --only lock,design,bench,coverage``: ``lock``, ``design``, ``bench``
(16 items: the twelve runs of the bench, with the new run ``windows``, and the three corner runs) and
``coverage`` (99.8% of lines, 99.3% of branches) pass. ``make unit`` passes. The new tests were seen to fail on
the RTL before the mends (case A, B and C of the receive window in run ``windows`` and in
``tests/unit/grid/window_tb.sv``, the reads after ``rst_n`` in runs ``resets`` and ``saturated`` and in
``tests/unit/control/tb_commit_reset.sv``, the mixed and early configurations of case ``commit_edges`` in run
``apb`` and in the ``ifft_engine`` and ``output`` unit benches).

Not run: gate-level simulation, ``equiv`` and every layout check on the mended RTL, and the timing of the new
quarter-to-fast paths into the engines' scaling and of the parser's judgment.
