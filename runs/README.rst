Runs
====

One row for each run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with
the functional SDC, 5% derates, 10% on the memories and 3% setup uncertainty; before the clock tree they use
ideal clocks and placement parasitics. The memories have a typical timing view only, so every figure that
includes a memory path is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Worst setup slack (ps)
     - TNS (ps)
     - Worst hold slack (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `01 <01_size.rst>`_
     - 2657016
     - synthesis at six HB1 lengths
     -
     -
     -
     -
     -
     - 69,114 to 71,897
     - 8,575 to 9,030 (cells only)
   * - `02 <02_place.rst>`_
     - 2657016
     - global placement and global route
     - not the worst path, see run 03
     - 0
     - +24.9 (clk_fast)
     - 0
     - not routed
     - 70,273
     - 9,386
   * - `03 <03_place.rst>`_
     - 14d9728
     - global placement and global route
     - -231.6 (clk_fast, ideal clocks)
     - not recorded
     - +27.4
     - 0
     - not routed
     - 69,830
     - 9,359
   * - `04 <04_first_pass.rst>`_
     - 14d9728 to 148f16c
     - clock trees, hold repair, global and detailed route, GDS, whole sign-off
     - -45.9 (SS, memory read into fill_rdata)
     - -374 (SS)
     - -56.4 (FF)
     - 0
     - 0 (router), DRC deck clean
     - 77,199
     - 10,105
   * - `05 <05_closure.rst>`_
     - ab45b9d (RTL), f729c51 to 317401e (flow)
     - placement, clock trees and global route; detailed route stopped at 6 violations after 50 iterations
     - -166.6 (SS, global route, role select into read_word)
     - -961.6 (SS, global route)
     - +11.9 func (placement estimate), -135.6 shift (global-route estimate), FF
     - 54 gcells after the first global route
     - not routed yet
     - 70,529 placed
     - 9,410 placed
   * - `06 <06_closure.rst>`_
     - 9de4920 (RTL ab45b9d)
     - whole flow, ECO with a full reroute, GDS, whole sign-off
     - -114.7 (SS, role select into read_word); +67.3 before the ECO's reroute
     - -7,038 (SS)
     - -196.5 (FF, behind one detoured clock gate); +5.0 before the ECO's reroute
     - 0
     - 0 (router), DRC deck clean
     - 83,441
     - 10,681
   * - `07 <07_eco.rst>`_
     - c2105cc (ECO) on run 06's routed database
     - ECO keeping the routed guides, GDS, whole sign-off
     - -127.8 (SS, role_fill select into grid30_2 write data, behind hold buffers)
     - -2,359 (SS)
     - -74.6 (FF, behind one split clock gate fed across two macros)
     - 0
     - 0 (router), DRC deck clean
     - 83,444
     - 10,681
   * - `08 <08_closure.rst>`_
     - 65a7dbc (flow) on run 06's placed database
     - clock trees to GDS again, ECO on extracted parasitics, whole sign-off
     - +0.73 (SS, met)
     - 0
     - +0.36 (FF, met)
     - 0
     - 0 (router), DRC deck clean
     - 82,319
     - 10,590
   * - `09 <09_closure.rst>`_
     - 16aa3e7 (flow) on run 06's placed database
     - clock trees to GDS again with wide leaf clusters cut, whole sign-off; clean build of 974233e
     - -13.4 (SS, 27 endpoints); clean build of run 08's flow -27.0
     - -91.8 (SS)
     - +0.72 (FF, met)
     - 0
     - 0 (router), DRC deck clean
     - not counted
     - 10,601
   * - `10 <10_closure.rst>`_
     - 24fd2cd (flow) on run 06's placed database
     - clock trees to GDS again without mirroring, SLVT swaps in the ECO, whole sign-off (SIGNOFF PASS); a
       clean clone of the same commit rebuilt the same final database
     - +5.7 (SS, met)
     - 0
     - +1.9 (FF, met)
     - 0
     - 0 (router), DRC deck clean
     - 82,366
     - 10,597
   * - `11 <11_designed_tree.rst>`_
     - d95626e (flow c76c276, ``CLOCK_TREE=designed``) on run 06's placed database
     - designed clock distribution to GDS and whole sign-off (SIGNOFF FAIL: slack, record)
     - -5.9 (SS, missed)
     - -15.3
     - +0.016 (FF, met)
     - 0
     - 0 (router), DRC deck clean
     - 79,834
     - 10,471
   * - `12 <11_designed_tree.rst>`_
     - a97d084 (``CLOCK_TREE=designed``) on run 11's balanced database
     - ECO with clock roots, GDS and whole sign-off (SIGNOFF FAIL on record only, power 2.3% over run 10)
     - +1.6 (SS, met)
     - 0
     - +0.016 (FF, met)
     - 0
     - 0 (router), DRC deck clean
     - 79,834
     - 10,471
   * - `13 <13_designed_tree.rst>`_
     - a8c5a28 (``CLOCK_TREE=designed``) on run 06's placed database
     - designed clock distribution, second version, to GDS and whole sign-off (SIGNOFF FAIL on record only, power 2.8% over run 10)
     - +2.6 (SS, met)
     - 0
     - +0.098 (FF, met)
     - 0
     - 0 (router), DRC deck clean
     - 79,479
     - 10,429
   * - `14 <14_designed_tree.rst>`_
     - 044edfb (designed tree, now the default) from the RTL
     - designed clock distribution, third version, to GDS and sign-off (SIGNOFF FAIL: grid, lvs, routing on one delay buffer in the wrong orientation; every leaf window and clock slew met)
     - +9.0 (SS, met)
     - 0
     - +0.3 (FF, met)
     - 0
     - a VDD-to-VSS short on M1
     - 79,715
     - 10,462
   * - `15 <14_designed_tree.rst>`_
     - 3686768 on run 14's routed database, from the clock balance
     - release run of Release 1.2: GDS, whole sign-off with ``--record`` (SIGNOFF PASS) and ``make own-checks`` (exit 0)
     - +9.0 (SS, met)
     - 0
     - +0.35 (FF, met)
     - 0
     - 0 (router), DRC deck clean
     - 79,715
     - 10,462
   * - `16 <16_spares.rst>`_
     - 5db8e20 (spare stage) from the RTL in a clean clone
     - release run of Release 1.3: 78 spare islands, GDS, whole sign-off (SIGNOFF PASS, and with ``--release``
       at dae507a) and ``make own-checks`` at 1cc7bee (exit 0); metal-only ECO trial on it
       (``eco_metal.rst``, SIGNOFF PASS with ``frozen``)
     - +1.8 (SS, met)
     - 0
     - +0.94 (FF, met)
     - 0 in the route that the router follows
     - 0 (router), DRC deck clean
     - 81,036
     - 10,650
   * - `17 <17_saturated.rst>`_
     - bff5261, ``make signoff`` in a clean clone whose base was rebuilt from the RTL (run 16's checksums)
     - release run of Release 1.4: ``STATUS.SATURATED`` from 19 spares in metal alone; base sign-off (SIGNOFF
       PASS, 29 checks), ECO sign-off (SIGNOFF PASS, 30 checks, with ``frozen``: 0 cells changed, 34 nets
       routed again, ``equiv`` and ``gatesim``), own checks on both (exit 0); both failing runs
     - +1.8 (SS, met)
     - 0
     - +0.99 (FF, met)
     - 0 (incremental route)
     - 0 (router), DRC deck clean
     - 81,036
     - 10,650
   * - `18 <18_revision.rst>`_
     - 9e727cb (RTL) and 5da166c (flow), from the RTL in two clean clones with the same ``final.odb``
     - Release 2.0, the second layout revision: ``STATUS.SATURATED`` in the RTL, the 1024-point select copies,
       the last threshold-voltage stage; ``--record`` (SIGNOFF PASS, 28 checks), ``--release`` in the release clone (SIGNOFF PASS, 29 checks with ``record``; ``make signoff`` there timed out in sign-off), own checks (exit 0),
       hand-off, crossing table, reset-phase and long runs, ECO trial (``eco_metal.rst``)
     - +5.5 (SS, met; -1.6 before the new stage)
     - 0
     - +0.33 (FF, met)
     - 36 gcells on M6 in the route that the router followed
     - 0 (router), DRC deck clean
     - 81,393
     - 10,741
   * - `19 <19_release.rst>`_
     - 0f1029a, ``make signoff`` in a fresh clone with an empty build folder
     - release run of Release 2.0: from the RTL to the GDS (the same ``final.odb`` as run 18), sign-off (SIGNOFF
       PASS, 29 checks with ``lock`` and ``record``), own checks (exit 0), in 3 hours 25 minutes; then the hand-off
       and the ECO trial with its sign-off
     - +5.5 (SS, met)
     - 0
     - +0.33 (FF, met)
     - 36 gcells on M6 and M4 in the route that the router followed
     - 0 (router), DRC deck clean
     - 81,393
     - 10,741
   * - `20 <20_power.rst>`_
     - cf59255 (synthesis) and 0b6adf9 (later stages), build 20a; trials 20b to 20d
     - Release 2.1's first gated build: clock gates of synthesis on the fast, half, quarter and APB clocks, the
       new ``vt_swap`` with recovery; 43.73 mW at ``clock_balance`` against 47.01 mW; ``--record`` SIGNOFF FAIL
       on ``clocks`` and ``electrical`` at its APB gates (26 checks pass, ``goals`` at 43.64 mW); own checks fail
       on APB clock slew and spares
     - +10.1 (SS, met)
     - 0
     - +0.13 (FF, met)
     - 0 in every global route
     - 0 (router), DRC deck clean
     - 62,994 synthesized
     - 10,406
   * - `21 <21_rtl_repair.rst>`_
     - 598cd01 in a clean clone; 6854079 (run 21)
     - 598cd01's layout with the spare islands of the clock channel (spares pass at 21.55 um, sign-off not run);
       run 21, the first layout of the receive-window and commit mends, stopped at ``clock_repair`` on DRT-1231
       after -167.2 ps at global route on the engine's read-mux select
     - +10.3 (SS, 598cd01); -167.2 at global route (run 21)
     - 0
     - +0.58 (FF, 598cd01)
     - not read
     - not run
     - 64,042 synthesized (run 21)
     - not read
   * - `22 <22_layout.rst>`_
     - 03a16bd (run 22), ef69339 (22b, from ``clock_repair``), d91d8d5 (22c, from ``clock_balance``)
     - layout of the mends: run 22 to the GDS, sign-off FAIL on ``record`` alone (28 checks pass), own clock-tree
       check failed (quarter leaves to 430.3 ps); 22c with the mended clock stages: ``--record`` SIGNOFF PASS
       (28 checks, 43.593 mW), own checks fail on the clock tree at SS (quarter to 410 ps, crossings 90.5 ps)
       and on clock slew (72.5 ps at one tap's input)
     - +10.2 (SS, 22c); -23.2 at global route
     - 0
     - +0.36 (FF, 22c)
     - not read
     - 0 (router), DRC deck clean (22c)
     - 64,331 synthesized
     - 10,259 (22c)
   * - `23 <23_layout.rst>`_
     - 768dded, from the tree stage on (22c's placement)
     - layout of the mends with taps within 40 um: ``--record`` SIGNOFF PASS (28 checks, 43.646 mW); own checks
       pass but the clock tree at SS on one crossing (88.1 ps, quarter register into a fast clock gate); every
       leaf in its window, clock slew 54.1 ps
     - +10.2 (SS); -18.5 at global route
     - 0
     - +0.028 (FF)
     - not read
     - 0 (router), DRC deck clean
     - 64,331 synthesized
     - 10,306
   * - `24 <25_layout.rst>`_
     - b79472f, from synthesis
     - first layout of the engines' fast load enable (7b71ce0); stopped in ``eco_func``, since ``clock_balance``
       left quarter leaves to 403.2 ps behind a small clock gate whose registers span 60 um
     - -16.0 at global route
     - -44.5 at global route
     - not read
     - not read
     - 0 (router)
     - 64,274 synthesized
     - not read
   * - `25 <25_layout.rst>`_
     - e7650e3 from the tree stage, 8c8fa29 from ``eco_func`` (run 24's placement)
     - layout of main's RTL with small gates split by span: ``--record`` SIGNOFF PASS (28 checks, 43.715 mW);
       every own check passes (worst crossing 74.6 ps at SS, clock slew 55.4 ps); main's layout of record
     - +10.7 (SS); -4.0 at global route
     - 0
     - +0.46 (FF)
     - 0 at global route
     - 0 (router), DRC deck clean
     - 64,266 synthesized
     - 10,268
