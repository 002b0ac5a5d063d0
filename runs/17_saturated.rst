Run 17: STATUS.SATURATED on Release 1.3's layout
=================================================

Run 17 is Release 1.4's layout: run 16's final database with the change list ``eco/saturated/changes.txt``
played on it by the metal-only ECO stage. The change adds ``STATUS.SATURATED`` (``doc/interface.rst``). Its RTL,
model and bench are the patch ``eco/saturated/saturated.patch``, applied by make to a copy under
``build/eco/saturated/copy``. The list was first played on run 16's own build, where every check below was
run, and then by ``make signoff`` of the release commit in a clean clone, which gave the same database
(see Release run).

Base
----

Before its first edit the stage reads the checksums of ``final.odb`` and ``fhc_slice.v`` from
``runs/handoff_manifest.txt`` (Release 1.3's hand-off) and compares them with the base's ``final.odb`` and
``final.v``::

    base build/flow/final.odb: sha256 c5c48d867f0005ffacc96451c70e50d230ded51286fe136183c1b05dc82221a9 as runs/handoff_manifest.txt gives
    base build/flow/final.v: sha256 7bb757e7d41630a86556b25a1ec6e63474b98d6fa815720adef70d2d0fac1a6d as runs/handoff_manifest.txt gives

With ``tests/cases/eco/wrong_base_manifest.txt``, whose database checksum differs in its last digit, the stage
stops before reading the change list::

    Error: eco_metal.tcl, 31 base build/flow/final.odb has sha256 c5c48d86...82221a9, not c5c48d86...82221a0 as tests/cases/eco/wrong_base_manifest.txt gives

Release 1.3 was rebuilt once early, by ``make signoff`` in a clean clone of commit 6251323 (Release 1.3's flow,
with no stage input changed since 5db8e20). Its ``final.odb`` and ``final.v`` have exactly these checksums, so
run 16's database repeats from the RTL. The build was stopped once when the kernel ran out of memory during the
balance stage, with other runs beside it, and resumed from that stage's input. Its own sign-off was stopped
after it started, to free the clone for the release run.

Change list
-----------

The list creates 19 nets and makes 89 pin edits on 19 spares of three islands. No clock gate, tree cell or
functional register is added, moved or resized, and every spare input that the list does not name stays on
its island's tie net.

.. list-table::
   :header-rows: 1

   * - Island
     - Spares
     - Builds
     - Inputs taken from the base
   * - ``i77`` (274.9, 77.8), ``clk_half``
     - NOR2, AND2, NAND2, ``dffhqn_0``, ``inv_0``; ``sdfh_0``, ``inv_1``
     - ``u_combiner/sat_combined``, ``u_combiner/sat_ac0``
     - the clamp terms of ``combined``: ``_053781_`` and ``_053778_`` (I), ``_053698_`` and ``net2860`` (Q);
       clock ``clknet_clkleaf_clk_half_215``
   * - ``i11`` (204.4, 96.7), ``clk_quarter``
     - NOR2, OR2, AOI21, ``dffhqn_0``, ``inv_0``
     - ``saturated``
     - ``net5236`` (``word_load`` inverted), ``net9387`` (``rst_quarter``); clock
       ``clknet_clkleaf_clk_quarter_190``
   * - ``i22`` (116.5, 115.8), ``clk_apb``
     - ``sdfh_0``, ``inv_0``; ``sdfh_1``, ``inv_1``; NAND2, NOR2, OR2
     - ``u_apb_regs/u_status_sync/sync_stage1[4]``, ``sync_stage2[4]``, ``STATUS`` bit 5 into
       ``apb_prdata[5]``
     - ``_036700_`` (register read), ``_037226_`` (not the ``STATUS`` address), ``_014779_`` (the base's next
       ``apb_prdata[5]``, now an OR2 input); clock ``clknet_leaf_16_apb_pclk``

The nets taken from the base were read off the netlist: the I half of ``combined`` is forced to its upper
limit by ``_053781_`` and to its lower by a low ``_053778_``, the Q half by a low ``net2860`` and by
``_053698_``. ``equiv`` then proved the five registers' next states, and ``apb_prdata[5]``'s, against the
copy's synthesis. The stage routed 34 nets again: the 19 new ones, the tie nets of the three islands, the nine
existing signal nets that gained a spare input or lost ``apb_prdata[5]``'s D pin, and the three clock leaves.

.. image:: 17_saturated.png

The picture (``make picture-saturated``, ``scripts/eco_picture.py``) shows every island in grey, the used
spares by clock domain, ``apb_prdata[5]`` as the one base cell with a rewired pin, and the routed wires of the
34 nets.

Clock leaves
------------

A spare register's clock pin joins an existing leaf, and the stage routes that leaf again. For each domain the
leaves near the island were read for their margin to the end of the window at SS and their registers' hold
slack at FF, with ``scripts/leaf_margins.py`` (arrivals without derates, slacks with them). The quarter leaf
beside the word-load logic, ``clk_quarter_194``, ends 7.1 ps inside its 400 ps window, so the sticky register
was put in island ``i11`` on ``clk_quarter_190``, which ends 19.7 ps inside it, at the cost of 70 um more wire to
its inputs. The half and APB leaves next to their islands had margins as large as any near them.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - Arrival SS (ps), before
     - after
     - Hold FF (ps), before
     - after
   * - ``clknet_clkleaf_clk_half_215``
     - 12, then 14
     - 360.1 to 361.1
     - 360.8 to 361.4
     - +17.7
     - +16.8
   * - ``clknet_clkleaf_clk_quarter_190``
     - 6, then 7
     - 380.2 to 380.3
     - 380.7 to 381.0
     - +19.2
     - +19.2
   * - ``clknet_leaf_16_apb_pclk``
     - 24, then 26
     - 144.1 to 145.9
     - 144.1 to 145.7
     - +14.3
     - +14.5

Every touched net was routed again; no option that keeps the wires of a net that only gains a load was used.
The unchosen neighbours read the same before and after (``clk_half_219``, ``clk_half_220``,
``clk_quarter_191``, ``clk_quarter_194``, ``clk_leaf_28``).

Timing
------

The new registers at SS (setup) and FF (hold), with derates, after the change:

.. list-table::
   :header-rows: 1

   * - Register
     - Builds
     - Clock arrival SS (ps)
     - Setup SS (ps)
     - Hold FF (ps)
   * - ``spare_i77_dffhqn_0``
     - ``sat_combined``
     - 361.3
     - +716.5
     - +68.8
   * - ``spare_i77_sdfh_0``
     - ``sat_ac0``
     - 361.2
     - +1,601.3
     - +36.6
   * - ``spare_i11_dffhqn_0``
     - ``saturated``
     - 381.0
     - +1,131.6
     - +21.7
   * - ``spare_i22_sdfh_0``
     - ``sync_stage1[4]``
     - 145.7
     - +9,788.7
     - none (a crossing)
   * - ``spare_i22_sdfh_1``
     - ``sync_stage2[4]``
     - 145.7
     - +9,595.2
     - +21.7
   * - ``u_apb_regs/apb_prdata[5]``
     - (base register, new D)
     - 146.9
     - +3,122.1 (before +3,175.6)
     - +28.1 (before +28.1)

The whole block, from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - After the change
   * - Setup, SS
     - +1.797 ps
     - +1.802 ps
   * - Hold, FF
     - +0.937 ps
     - +0.992 ps
   * - Power, TT
     - 46.48 mW
     - 46.48 mW
   * - Timed endpoints
     - 31,046
     - 31,055
   * - Excepted endpoints
     - 10,045
     - 10,050
   * - Wire length
     - 728,800 um
     - 729,300 um

The half-to-quarter cell of the crossing table (``runs/crossing_table_saturated.rst``) now holds the new path:
its hold is +63.8 ps at SS and +25.3 ps at FF (run 16: +155.5 and +67.5 ps), from ``spare_i77_*`` into
``spare_i11_dffhqn_0``. Its setup is unchanged at +706.6 ps.

The ECO's sign-off is the variant ``fhc_slice-saturated`` of ``signoff/fhc_slice_saturated.toml``. Its first
whole run on run 16's build was made under the name ``fhc_slice`` and failed ``record`` on one figure alone,
``excepted_endpoints: 10050, recorded as 10045 (within 0.02)``: the count is held exactly, and the five new
endpoints are part of the change. The variant keeps its own rows in ``runs/signoff.csv``, written by
``--record`` in a second whole run on run 16's build, which ended in SIGNOFF PASS with 29 checks passing
(``record`` not applicable in that run). The base's sign-off keeps the base's rows.

Clock windows and slew
----------------------

``make own-checks-saturated`` on the ECO's database: leaves ``clk_fast`` 325.7 to 346.2 ps, ``clk_half`` 354.8 to
393.1 ps, ``clk_quarter`` 366.7 to 398.5 ps at SS, crossings within 68.3 ps at SS and 38.6 ps at FF, the same as
run 16 but for the earliest half leaf (354.7 ps). Clock slew on 11,563 pins, worst 43.0 ps at SS, 39.7 ps at TT
and 38.6 ps at FF, none over 60 ps, in both modes.

Layers
------

Every cell, fill included, keeps its master and place, and the LEF written from the ECO's database has Release
1.3's checksum. Via cuts of the two GDS files (``build/eco/saturated/vias.rpt``):

====== ========== ========== ======
Layer  Run 16     Run 17     Change
====== ========== ========== ======
V1     3,056,006  3,056,026  +20
V2     525,141    525,213    +72
V3     136,748    136,820    +72
V4     73,745     73,809     +64
V5     21,937     22,023     +86
V6     44,389     44,411     +22
V7     55,566     55,566     0
V8     37,044     37,044     0
total  3,950,576  3,950,912  +336
====== ========== ========== ======

Failing runs
------------

The new bench run fails on Release 1.3's netlists: ``gatesim`` of the copy's bench with run 16's ``synth.v``
and ``final.odb`` failed ``test=saturated`` on both netlists from all four starts, and passed every other
run::

    fail synth/test=saturated: fails from seed1, seed2, seed3, ones: BENCH FAIL 200 errors, first: STATUS.SATURATED is 0 in quarter cycle Q_30333, expected 1 (first limited word 3304)
    fail final/test=saturated: fails from seed1, seed2, seed3, ones: (the same line)

``equiv`` fails on ``tests/cases/eco/saturated_one_flag.txt``, the list with the NOR2 of island ``i11`` left on
its tie net, so that the sticky register is set by ``sat_combined`` alone::

    FAIL  equiv        5 of 6 items passed, 88 s
            fail registers: 1 of 8958 registers' next states differ from the synthesised netlist: saturated
            note: 1 registers of the synthesised netlist have no partner: u_combiner.sat_ac0

Release run
-----------

The release run is ``make signoff`` in the clean clone of the early rebuild, at the release commit bff5261
(``git pull`` in the clone, with no local change, and ``../shared`` in reach for the lock). No stage input
of the base had changed, so make found every base stage current by its key and rebuilt none. The whole target
took 2 hours 5 minutes and exited 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - base sign-off (``signoff/fhc_slice.toml``), 42 minutes
     - SIGNOFF PASS, 29 checks passed, ``lock`` (2 items) and ``record`` among them; setup +1.797 ps at SS,
       hold +0.937 ps at FF, power 46.477 mW
   * - ``make own-checks`` on the base
     - exit 0, the figures of run 16
   * - ECO stage, 12 minutes, then extraction, GDS, via count and clock checks, 7 minutes
     - both base checksums as above; 34 nets routed again, 0 violations; ``final.odb`` sha256 ``4b47f4fe...``
       and ``final.v`` ``f0705e75...``, the same files as the ECO on run 16's build
   * - copy and its synthesis, 1 minute
     - ``synth.v`` the same file as on run 16's build (68,850 cells)
   * - ECO sign-off (``signoff/fhc_slice_saturated.toml``), 42 minutes
     - SIGNOFF PASS ``fhc_slice-saturated``, 30 checks passed: ``lock``, ``design``, ``bench`` (15 items),
       ``coverage``, ``mutants``, ``gatesim`` (22 items), ``size``, ``equiv``, ``rtl``, ``structure``,
       ``crossings`` (8 items), ``frozen``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``,
       ``drc``, ``lvs``, ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``,
       ``constrained``, ``exceptions``, ``goals`` (9 items) and ``record`` (18 items); setup +1.802 ps, hold
       +0.992 ps, power 46.48 mW; ``frozen``: 0 cells added, removed, resized or moved, 34 nets rerouted
   * - ``make own-checks-saturated``
     - exit 0: scan (8 chains, the five ECO registers apart), reset, latency, utilization, SLVT, spares (19
       used), clock trees and clock slew as above; the crossing table the same file as above

``signoff run signoff/fhc_slice_saturated.toml --release`` on the same ECO database (run 16's build, whose ECO
``final.odb`` is the same file, at commit 382285d, which changes no input of the ECO after bff5261) ended in
SIGNOFF PASS ``fhc_slice-saturated`` with 30 checks passing under the release bars, ``record`` among them.

Not run
-------

The spare check's distance rule is a rule of the base, so after the change its figure is reported and not
judged: with the 19 spares in use, the farthest register is 27.2 um from an unused DFFHQNx1 (14 registers over
25 um), and NOR2, NAND2, AND2 and OR2 also pass 25 um. The reset-phase simulation and the long run were not
repeated on the ECO's netlist.
