Run 16: the base with spare cells
=================================

Run 16 is Release 1.3's layout: Release 1.2's flow with the spare stage of ``doc/plan.rst`` between placement
and the tree stage. It was built by ``make signoff`` in a clean clone of commit 5db8e20 at four to eight threads
a stage, beside the ECO and check work. Synthesis to placement gave the same databases as run 15 (the placed
database has run 15's checksum), so everything that differs comes from the spares and what the flow did around
them.

The first build of the clone, at commit a573434, was stopped after the tree stage because the spare clock gates
had no ``dont_touch`` (the stage had taken every sequential master for a register). Commit 5db8e20 fixed the
stage, and the clone was built again from the spare stage. The run was also stopped once after the second
repair round of the global-route stage, whose route left an overflow of 102 (101 on M6, around the west pin
edge of ``grid30_1``) and read -286.1 ps, against 0 and -29.4 ps in run 15 at the same point. That route is not the
one that the detailed router follows. The hold stage of the shift mode routes again, and its route had no
overflow and read -120.7 ps at SS (run 15: 0 and -34.1 ps, the same probe), so the run was resumed from there.
The worst path at that point runs from a ``role_fill`` select in the ``grid30_0``/``grid30_1`` channel to a
write-data pin of ``grid30_2``, 248 ps of it in one estimated wire, and the ECO took it back after extraction.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - spares
     - 15:40
     - 78 islands, 1,326 spares, 193.3 um\ :sup:`2` (2.05% of 9,412 um\ :sup:`2`), largest legalization move
       4.4 um, every register within 22.5 um of a spare of each kind
   * - cts
     - 15:46
     - 78 spare clock gates left out of the gate split and the local roots, 234 spare clock pins left out of
       the constraint check; local trees at the tree stage ``clk_fast`` 323.4 to 355.9, ``clk_half`` 371.4 to
       404.2, ``clk_quarter`` 360.8 to 391.3 ps (estimates)
   * - grt, grt_hold
     - 16:04
     - overflow 0, 0 and 102 in the three routes of the global-route stage, 0 in the last (shift hold) route
   * - route
     - 16:31
     - 0 violations in 27 minutes
   * - clock_repair
     - 16:32
     - no clock pin over 55 ps at SS, nothing changed
   * - clock_balance
     - 16:46
     - leaves ``clk_fast`` 325.1 to 341.9, ``clk_half`` 354.4 to 391.5, ``clk_quarter`` 364.1 to 391.7 ps
       before the new route
   * - eco_func
     - 17:01
     - setup -175.3 ps after extraction, slew repair to -34.8 ps, 167 SLVT swaps to +6.0 ps, 2 sized gates to
       +11.4 ps, 137 hold buffers, hold +1.0 ps
   * - eco
     - 17:10
     - shift mode: nothing to repair (hold +0.9 ps)
   * - final
     - 17:10
     - flow timing at SS +1.8 ps setup (``clk_fast``), at FF +0.9 ps hold

Clock trees
-----------

``make check-clock-tree-slow`` and ``-fast`` on the final database, derates off, extracted:

============ ====================== ====================== ======================
Clock        Run 15 leaves, SS (ps) Run 16 leaves, SS (ps) Run 16 leaves, FF (ps)
============ ====================== ====================== ======================
clk_fast     326.6 to 345.4         325.7 to 346.2         219.6 to 236.2
clk_half     353.8 to 391.4         354.7 to 393.1         233.6 to 259.3
clk_quarter  361.4 to 398.8         366.7 to 398.5         240.1 to 263.2
crossings    67.0                   68.3                   38.6
============ ====================== ====================== ======================

The clock-slew check reads 11,558 tree pins in each mode, worst 43.0 ps at SS, 39.7 ps at TT and 38.6 ps at
FF, on the input of ``clktop_clk_quarter_2_3`` (run 15: 11,664 pins, worst 49.9 ps). The tree keeps 1 um
clear of the islands, and the clock-repair stage found nothing over 55 ps.

Own checks
----------

``make own-checks`` at commit 1cc7bee on this build exited 0 in 9 minutes: scan shift (8 chains, 8,939
flops, 156 spare scan flops left out), reset, latency, utilization (55.86% without the spares, 56.34% with
them), SLVT (10.6%), spares (``SPARES PASS``, 1,326 spares in 78 islands, 9,101 registers and clock gates,
worst 22.46 um), both clock-tree checks and all six clock-slew checks. The clean clone's own ``make
signoff``, at 5db8e20, ran the older scan check, which failed with "8939 flops on chains, 9095 scan flops
in the netlist", so that ``make signoff`` exited 2 after its sign-off had passed. ``make reset-phase-gl`` on
the routed netlist gave E0 + 2308 in all three release phases (46 s), and the crossing table has no
negative cell (``runs/crossing_table.rst``).

Sign-off
--------

The clean clone's ``make signoff`` ran the whole sign-off on this build at 5db8e20 and ended in ``SIGNOFF PASS
fhc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` (the clone has no lock
beside it). Its report was then lost, because the ECO trial's sign-off, which has the same name, keeps part of
its work in ``build/signoff/fhc_slice``. ``signoff run signoff/fhc_slice.toml --release`` on the same build at
commit dae507a, with the settings moved into ``signoff/fhc_slice_common.toml``, ended in ``SIGNOFF PASS
fhc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 40 minutes, ``lock`` and
``record`` among the passes.

=============================== ===================== =====================
Figure (sign-off)               Run 15                Run 16
=============================== ===================== =====================
setup at SS                     +9.0 ps               +1.8 ps
hold at FF, both modes          +0.35 ps              +0.94 ps
data slew at SS, worst          306.2 ps              303.1 ps
clock-pin slew at TT            29.5 ps               30.0 ps
IR drop, VDD and VSS            0.61%, 0.51%          0.55%, 0.57%
cells after routing, area       79,715, 10,462 um2    81,036, 10,650 um2
wire length, vias               728,952 um, 870,914   728,804 um, 860,719
power at TT                     46.65 mW              46.48 mW
=============================== ===================== =====================

The setup margin is the thinnest of any release. The functional ECO read +11.4 ps at SS after its sizing,
before the incremental route of its 137 hold buffers and changed cells, and the final extraction read +1.8 ps
on ``clk_fast``. Run 15's ECO read +10.4 ps with 16 hold buffers and ended at +9.0 ps. The worst path of the
final database (OpenROAD, SS, the final SPEF, +1.80 ps as sign-off reads it) is the 1024-point butterfly's tag
broadcast, the path that has bound ``clk_fast`` since the first closures: from ``u_ifft30/tag[0][54]``, behind
the split gate ``clkgate_split_2_4``, through four buffers of the tag's fan-out tree (a cloned BUFx12f takes
68.8 ps) and a MAJx2 carry chain into ``u_ifft30/u_butterfly/diff_i_s1[12]``. Only this path was traced.

Constraint check
----------------

The constraint check of the tree and global-route stages now leaves out the spare registers' 234 unclocked
clock pins by name. On a scratch copy of the spare database with one functional scan flop's clock pin
disconnected it still failed ("There are 235 unclocked register/latch pins", ``check_setup is not clean``).
