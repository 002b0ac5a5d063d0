Metal-only ECO: trials on a scratch base and on the base with spares
====================================================================

Release 2.0 (runs 18 and 19)
----------------------------

The trial list was written again for run 18's final database, whose names differ from run 16's: ``_091439_``
drives ``apb_prdata[0]``'s D net ``_014779_`` and ``_066863_`` drives ``u_combiner\/combined\[5\]``, and the
inverter pairs are again those of islands ``i39`` and ``i77``. The stage ran in a clone of its own with a copy of
run 18's flow folder, after ``make handoff`` had written Release 2.0's manifest:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-metal ECO_MANIFEST=tests/cases/eco/wrong_base_manifest.txt`` (Release 2.0's manifest with one
       digit changed)
     - stopped before any edit: the base ``final.odb`` has sha256 ``4a158f47...``, not the manifest's
   * - ``make eco-metal ECO_CHANGES=tests/cases/eco/functional_cell.txt``
     - stopped before any edit: 2 faults (the register move and the driver resize)
   * - ``make eco-metal ECO_CHANGES=tests/cases/eco/trial.txt``
     - 20 edits, 8 nets routed again, 0 cells added, removed, moved or resized, router 41 then 0 violations, +46
       via cuts on V1 to V4, clock leaves, crossings and clock slew as on run 18, 26 min 32 s beside two sign-off
       runs
   * - the trial's whole sign-off
     - 29 checks passed, among them ``frozen`` (base layers, 0 cells added, removed, resized or moved),
       ``equiv``, ``gatesim``, ``slack`` (+5.47 ps at SS, +0.33 ps at FF), ``drc``, ``lvs`` and ``routing``; ``record``
       failed, because the trial's clone was at 2f7f3d7, before Release 2.0's rows were committed, and compared
       its figures with run 15's rows (cell area 10,741 against 10,462 um\ :sup:`2`, excepted endpoints 10,064
       against 10,045, wire length 746,920 against 728,952 um); against Release 2.0's rows these figures lie
       within ``record``'s bounds, but the trial's sign-off was not run again
   * - ``tests/cases/eco/move_cell.tcl`` on the trial, then ``--only frozen``
     - FAIL: 2 changes, ``u_apb_regs.apb_prdata[0]$_DFF_P_`` gone from (137.106, 143.91) and new at
       (137.16, 143.91)

The trial's sign-off runs outside ``make signoff`` with a work folder of its own, ``signoff run
signoff/fhc_slice_eco.toml --out build/signoff/eco_trial``, since the configuration's name is ``fhc_slice`` and a
run empties its folder. The base's report was kept before it. The first attempt was killed by the kernel for
memory at 11 minutes, with the release run's and the ``--release`` run's sign-offs beside it.

The stage ran again on run 19's database, the same ``final.odb``, in the release clone of 0f1029a after its
``make signoff`` had ended, so that the clone held Release 2.0's rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-metal ECO_MANIFEST=tests/cases/eco/wrong_base_manifest.txt ECO_DIR=build/eco_metal/wrong_base``
     - stopped before any edit, on the checksum of ``final.odb``
   * - ``make eco-metal ECO_CHANGES=tests/cases/eco/functional_cell.txt``
     - stopped before any edit: ``2 faults, nothing edited`` (the register move and the driver resize)
   * - ``make eco-metal ECO_CHANGES=tests/cases/eco/trial.txt``
     - 22 min 11 s beside the hand-off: 8 nets routed again, 0 cells added, removed, moved or resized, router
       41 then 0 violations, +46 via cuts (V1 +5, V2 +24, V3 +13, V4 +4), clock windows, crossings and clock slew
       as on run 19
   * - ``signoff run signoff/fhc_slice_eco.toml --out build/signoff/eco_trial``, alone
     - SIGNOFF PASS with 30 checks in 38 minutes, among them ``frozen`` (0 cells added, removed, resized or
       moved, 8 nets routed again), ``equiv``, ``gatesim``, ``slack`` (+5.47 ps at SS, +0.33 ps at FF),
       ``drc``, ``lvs`` and ``record`` against Release 2.0's rows (wire length 746,922 um, power 47.00 mW)

The moved-register copy of ``frozen`` was not run again on this trial, whose base is the same file as run 18's.

The metal-only ECO (``flow/eco_metal.tcl``, ``flow/eco_metal.mk``) reads a committed change list, checks every
line against the routed final database before it edits anything, and then only connects and disconnects pins.
Spare cells and their tie nets lose dont_touch for the edits and get it back after them. The nets that the list
names lose their wires between ``global_route -start_incremental`` and ``-end_incremental``, and
``detailed_route`` routes them again with the untouched wires in place. The database, DEF and netlist are written
into the ECO's own folder before the extraction, which runs in a session of its own, and the GDS is streamed with
a layer file generated for that folder. The stage then counts the via cuts of both GDS files and runs the
clock-tree and clock-slew checks on the result.

The list ran on two bases. The first is a scratch base, made before a routed base with spares existed: the
Release 1.2 final database with islands ``i39`` and ``i77`` put into its filler space, all 17 cells of each at the
places that the spares stage gives them (within 0.27 um), with their tie nets, FIRM status and dont_touch, and
the tie nets routed incrementally. That step is not part of the flow. It took 12 minutes at eight threads and
16.4 GB, and the detailed router ended with no violation. The second is the final database of the flow with
the spares stage (commit 5db8e20).

Trial
-----

``tests/cases/eco/trial.txt`` re-drives two functional nets through the two inverters of the island nearest
to the load:

============================= ============ =========================================== ======= ========
Net                           Clock        Load                                        Island  Distance
============================= ============ =========================================== ======= ========
``_014762_``                  ``clk_apb``  ``u_apb_regs\/apb_prdata\[0\]$_DFF_P_/D``   ``i39`` 6.4 um
``u_combiner\/combined\[5\]`` ``clk_half`` ``u_combiner\/combined_ac0\[5\]$_DFF_P_/D`` ``i77`` 8.1 um
============================= ============ =========================================== ======= ========

Each driver moves to a new net into ``inv_0``, a second new net joins ``inv_0`` to ``inv_1``, and ``inv_1``
drives the original net and its load. The command was as below, with ``BASE`` the base's flow folder and
``SCRATCH`` a folder outside the build. The fragment was read with ``-f``, since the Makefile did not include it
yet::

    make -f Makefile -f flow/eco_metal.mk eco-metal ECO_BASE=BASE/final.odb \
      ECO_CHANGES=tests/cases/eco/trial.txt ECO_DIR=SCRATCH/trial

Sign-off ran as ``signoff run signoff/fhc_slice_eco.toml -D base=BASE -D trial=SCRATCH/trial --only CHECK``.

=========================================== ============================ ============================
Figure                                      Scratch base                 Base with spares
=========================================== ============================ ============================
``make eco-metal``                          19 min 23 s                  21 min 1 s
OpenROAD session of the stage               12 min 9 s                   13 min 49 s
detailed route                              8 min 31 s, 16.0 GB          8 min 54 s, 15.9 GB
router violations by pass                   12, 0                        21, 1, 0
extraction, GDS, via count                  30 s, 12 s, 10 s             30 s, 13 s, 9 s
eight clock checks                          6 min 21 s                   6 min 19 s
edits, nets routed again                    20, 8                        20, 8
cells added, removed, moved or resized      0                            0
frozen                                      PASS, 0 changes              PASS, 0 changes
frozen figures                              cells 0 added, 0 removed,    cells 0 added, 0 removed,
                                            0 resized, 0 moved;          0 resized, 0 moved;
                                            nets_rerouted 8              nets_rerouted 8
routing                                     PASS, 0 of 81,067 nets       PASS, 0 of 81,138 nets
                                            open, 0 shorts               open, 0 shorts
=========================================== ============================ ============================

A second run of the stage on the scratch base gave the same DEF and netlist, byte for byte.

Via cuts in the GDS (``vias.rpt``):

======= =========== =========== ====== =========== =========== ======
Layer   Scratch     ECO         Change Spares      ECO         Change
======= =========== =========== ====== =========== =========== ======
V1      3,050,458   3,050,462   +4     3,056,006   3,056,011   +5
V2      529,558     529,583     +25    525,141     525,145     +4
V3      140,305     140,317     +12    136,748     136,756     +8
V4      75,622      75,626      +4     73,745      73,747      +2
V5      24,379      24,379      0      21,937      21,937      0
V6      44,606      44,606      0      44,389      44,389      0
V7      55,566      55,566      0      55,566      55,566      0
V8      37,044      37,044      0      37,044      37,044      0
Total   3,957,538   3,957,583   +45    3,950,576   3,950,595   +19
======= =========== =========== ====== =========== =========== ======

The scratch trial's DEF, streamed with a layer file generated for another folder depth, loses 871,398 cuts on V1
to V6, which are the router's vias, and KLayout only warns (``Invalid via name: VIA67``). The count fails that
GDS.

Sign-off counts eight nets rerouted, those of the list, so the clock trees read as on the base. On the base with
spares, at the slow corner:

============ ===================== =====================
Clock        Base leaves (ps)      ECO leaves (ps)
============ ===================== =====================
clk_fast     325.7 to 346.2        325.7 to 346.2
clk_half     354.7 to 393.1        354.7 to 393.1
clk_quarter  366.7 to 398.5        366.7 to 398.5
crossings    68.3                  68.3
============ ===================== =====================

The crossings stay within 38.6 ps at the fast corner on both. The six clock-slew checks pass on the ECO with
the worst pin at 43.0 ps (SS), 39.7 ps (TT) and 38.6 ps (FF) in either mode, and the base reads 43.0 ps in the
functional mode at SS, the only one read there. The scratch trial gave the same figures as its own base too.

Slack at the two loads on the base with spares, timed by OpenROAD on the extracted parasitics with the
functional SDC, one corner a session:

============================================= ====== ============ =========== =========== ==========
Endpoint                                      Corner Setup before Setup after Hold before Hold after
============================================= ====== ============ =========== =========== ==========
``u_apb_regs\/apb_prdata\[0\]$_DFF_P_/D``     SS     3230.0       3212.5      155.0       171.5
``u_apb_regs\/apb_prdata\[0\]$_DFF_P_/D``     FF     3688.0       3676.2      72.4        80.9
``u_combiner\/combined_ac0\[5\]$_DFF_P_/D``   SS     1620.0       1589.9      68.4        91.1
``u_combiner\/combined_ac0\[5\]$_DFF_P_/D``   FF     1683.4       1668.1      30.3        42.6
============================================= ====== ============ =========== =========== ==========

The inverter pair costs 12 to 30 ps of setup and adds 9 to 23 ps of hold. The worst setup (+1.8 ps at SS) and
hold (+0.94 ps at FF) of the whole block, timed the same way, did not move.

Whole sign-off of the trial
---------------------------

The trial on the base with spares then ran the whole sign-off with the frozen check in::

    signoff run signoff/fhc_slice_eco.toml -D base=BASE -D trial=TRIAL --out build/signoff/eco_trial

It took 48 minutes and ended in ``SIGNOFF PASS fhc_slice: 30 passed; not applicable: antenna, rebuilt, levels,
faults``. Every check of the base's run passed again, and ``lock`` and ``frozen`` with them. ``equiv``
proved the trial's netlist against the synthesized RTL (6 of 6 items), and ``drc``, ``lvs`` and ``routing``
passed on its GDS and database.

================================= ===================== =====================
Figure (sign-off)                 Base, run 16          Trial
================================= ===================== =====================
frozen, base_layers               not judged            PASS, 0 changes
cells added, removed, resized     not judged            0, 0, 0
cells moved, nets rerouted        not judged            0, 8
setup at SS, hold at FF           +1.8 ps, +0.94 ps     +1.8 ps, +0.94 ps
router violations, vias           0, 860,719            0, 860,738
power at TT                       46.48 mW              46.48 mW
================================= ===================== =====================

The trial and the base's sign-off must not run side by side. The trial's configuration has the base's name,
since it includes the base's locked limits, and sign-off keeps part of its work in ``build/signoff/fhc_slice``
whatever ``--out`` says: the trial's run emptied the base's earlier report there.

Refused changes
---------------

``tests/cases/eco/functional_cell.txt`` moves a functional register and resizes its data gate. On both bases the
stage stops after the checks with two faults and writes nothing::

    line 4: move u_apb_regs\/apb_prdata\[0\]$_DFF_P_: u_apb_regs\/apb_prdata\[0\]$_DFF_P_ is a functional cell, whose pins alone may be connected or disconnected
    line 5: resize _091158_: _091158_ is a functional cell, whose pins alone may be connected or disconnected
    Error: eco_metal.tcl, 189 tests/cases/eco/functional_cell.txt: 2 faults, nothing edited

A scratch list with one fault of each kind (a pin still on its net, a wrong net on a disconnect, a missing pin,
instance or net, a supply pin, a spare resized, an unknown change, and a net left with two drivers) gave one
line for each and no edit.

``tests/cases/eco/move_cell.tcl`` copies a trial's database with one cell moved by one placement site. With
``u_apb_regs\/apb_prdata\[0\]$_DFF_P_`` moved, the frozen check fails on both bases with two changes, the
register gone from (134.892, 140.67) and new at (134.946, 140.67), and ``cells_moved`` 1.

Not run
-------

The retry after ``DRT-1231`` has not been exercised, since the router never stopped with it here. Of sign-off
only frozen and routing ran, so equivalence, timing, DRC and LVS of the trials are open.
