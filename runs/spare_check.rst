Spare-cell check on the first databases with spares
===================================================

The spare stage (``flow/spares.tcl``) places 78 islands of 17 cells after placement and writes
``spares.odb``. Every later stage must leave those cells alone, so ``scripts/check_spares.py`` reads the
stage's database as the reference and compares a later one with it, normally ``final.odb``. It fails on a
spare that is missing, added, resized, moved, re-oriented or not FIRM, on a spare input that is not on its
island's ``spare_<island>_tie0``, on a tie net with a foreign load or driver, on a connected spare output
(other than the tie cell's ``L``), on a spare on a scan chain or clock tree, and on a missing ``dont_touch``
on a spare gate, clock gate, tie cell or tie net. It also holds every standard-cell register (sequential,
not a macro, not a spare) within 25 um of a spare of every kind, Manhattan from the cell origins. It fails
when it cannot run: a missing or unreadable database, no spares, or no registers. ``make check-spares``
runs it on ``$(FLOW_DIR)/spares.odb`` and ``$(CHECK_ODB)`` as part of ``make own-checks``, and
``SPARE_DISTANCE`` sets another limit. On the routed database it takes 7.5 s and 0.7 GB.

The chain trace (``tests/scan/trace_chains.py``) and the scan shift simulation (``tests/scan/run_scan.py``)
counted every SDFH as a scan flop, and the 156 spare SDFH cells are on no chain. Both now leave out
instances named ``spare_*`` and print how many they left out, and the trace also fails on a spare found on
a chain.

Databases
---------

Every OpenROAD run used four threads. Copies and bad inputs were written outside the build folders.

.. list-table::
   :header-rows: 1

   * - Database
     - Flow
     - Contents
   * - ``spares.odb``, first build
     - commit a573434
     - 1,326 spares in 78 islands, placed, unrouted
   * - ``spares.odb``, rebuilt
     - commit 5db8e20
     - the same cells, the spare clock gates now ``dont_touch``
   * - ``cts.odb`` to ``final.odb`` and ``final.v``
     - commit 5db8e20, built from a clean clone
     - the rebuilt ``spares.odb`` (the same checksum) through every later stage
   * - ``final.odb`` and ``final.v`` of Release 1.2
     - Release 1.2
     - no spares

The first ``spares.odb`` fails with one fault for each island::

    SPARES FAULT: dont_touch missing: spare_i00_icg_0
    SPARES FAIL: dont_touch missing 78 (1326 spares in 78 islands, 8950 registers, limit 25 um)

That stage set ``dont_touch`` on every spare whose master is not sequential, and the database marks the ICG
masters sequential, so the spare clock gates were left without it. Commit 5db8e20 sets it on them as well,
and the rebuilt database passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Checked
     - Reference
     - Verdict
   * - ``spares.odb``, first build
     - itself
     - FAIL, ``dont_touch missing 78``
   * - ``spares.odb``, rebuilt
     - itself
     - PASS, 1326 spares in 78 islands, 8950 registers
   * - ``spares.odb``, rebuilt
     - first build
     - PASS, the same cells in the same places
   * - ``cts``, ``hold``, ``grt_hold``, ``route``, ``clock_repair`` and ``clock_balance`` databases
     - ``spares.odb``, rebuilt
     - PASS, 9101 registers
   * - ``final.odb`` (``make check-spares``)
     - ``spares.odb``, rebuilt
     - PASS, 9101 registers
   * - ``final.odb`` of Release 1.2
     - ``spares.odb``, rebuilt
     - FAIL, ``no spares in .../final.odb``

The pass line on the routed database reads::

    SPARES PASS: every spare as the spare stage left it, tied to its island and open, and every register
    within the limit of a spare of every kind (1326 spares in 78 islands, 9101 registers, limit 25 um)

From the tree stage on, the register count grows by 151, the clock gates that the gate split adds (an ICG
master is sequential, so the rule counts clock gates as registers, as the stage's own report does). The
worst distances do not change. On the rebuilt ``spares.odb`` and on ``final.odb`` alike, no register is over
25 um from a spare of any kind:

====== ====== ========== ==============================================
Kind   Spares Worst (um) Register
====== ====== ========== ==============================================
sdfh   156    22.46      ``u_apb_regs/request_wdata[23]$_DFFE_PP_``
dffhqn 78     21.92      ``u_grid_bank30/role_xform[1]$_SDFFE_PP0P_``
icg    78     22.25      ``u_grid_bank30/role_xform[1]$_SDFFE_PP0P_``
nand2  78     21.28      ``u_grid_bank30/fill_rdata[0]$_DFF_P_``
nor2   78     21.28      ``u_clock_reset/quarter_phase$_DFF_P_``
and2   78     20.63      ``u_grid_bank30/fill_rdata[0]$_DFF_P_``
or2    78     21.44      ``u_clock_reset/quarter_phase$_DFF_P_``
xor2   78     20.36      ``u_grid_bank30/fill_rdata[0]$_DFF_P_``
ao21   78     21.01      ``u_clock_reset/quarter_phase$_DFF_P_``
aoi21  78     20.25      ``u_grid_fill30/fill_wdata[0]$_SDFFE_PP0P_``
oai21  78     20.68      ``u_clock_reset/quarter_phase$_DFF_P_``
inv    156    19.87      ``u_ingress_parser/beat_store[0][64]$_DFFE_PP_``
buf    78     20.52      ``u_ingress_parser/beat_store[0][64]$_DFFE_PP_``
tiehi  78     20.47      ``u_grid_fill30/fill_wdata[0]$_SDFFE_PP0P_``
tielo  78     21.06      ``u_ingress_parser/beat_store[0][64]$_DFFE_PP_``
====== ====== ========== ==============================================

These agree with the stage's own ``spares/summary.rpt``.

Seen to fail
------------

``tests/cases/spares/bad_spares.py`` wrote three copies of the routed ``final.odb``, each with one fault in
island ``i10``. The check fails on each with the expected reason alone:

====================== ================================================================= =========================
Copy                   Fault line                                                        Verdict
====================== ================================================================= =========================
``missing_spare``      ``missing: spare_i10_inv_1 (INVx2_ASAP7_75t_L at 191.106 97.200    ``missing 1``
                       in the reference)``
``floating_input``     ``floating input: spare_i10_nand2_0/B``                           ``floating input 1``
``connected_output``   ``output connected: spare_i10_inv_0/Y drives net14639``           ``output connected 1``
====================== ================================================================= =========================

The same three faults in copies of the rebuilt ``spares.odb`` give the same lines (the output then drives
``_015125_``, the D net of the same register in the placed database), and in copies of the first build they
come beside its 78 ``dont_touch`` faults. A file of eight bytes and the first 100 kB of a
database both give ``SPARES FAIL: cannot read``, because a separate OpenROAD process reads each database
before the check does (the reader aborts the process on a damaged file). A missing file gives ``SPARES
FAIL: no database``.

Scan chains
-----------

The placed netlist was written with ``write_verilog`` from ``spares.odb``, and both builds give the same
file. Both it and the routed ``final.v`` hold 9,095 SDFH cells, 156 of them spares. ``off_chain.py`` takes
one flop off chain 0 by moving its successor's SI to the flop's own SI net.

========================================= ============ ==========================================================
Netlist                                   Script       Result
========================================= ============ ==========================================================
placed, before the change                 trace        ``156 of 9095 scan flops are on no chain``, fails
placed                                    trace        ``8939 of 8939 scan flops on chains, 156 spare scan flops
                                                       left out``, passes
placed                                    simulation   ``SCAN PASS: 8 chains, 8939 flops``, 702 to 1577 a chain
placed, one flop off chain 0              trace        ``1 of 8939 scan flops are on no chain``, fails
placed, one flop off chain 0              simulation   ``8938 flops on chains, 8939 scan flops in the netlist``,
                                                       fails
``final.v``                               trace        ``8939 of 8939 scan flops on chains, 156 spare scan flops
                                                       left out``, passes
``final.v``                               simulation   ``SCAN PASS: 8 chains, 8939 flops``, 702 to 1577 a chain,
                                                       4859 test clocks, 2 min 14 s
``final.v``, one flop off chain 0         trace        ``1 of 8939 scan flops are on no chain``, fails
``final.v``, one flop off chain 0         simulation   ``8938 flops on chains, 8939 scan flops in the netlist``,
                                                       fails
Release 1.2 ``final.v``                   trace        ``8939 of 8939 scan flops on chains, 0 spare scan flops
                                                       left out``, passes
========================================= ============ ==========================================================

In ``final.v`` the flop taken off was ``u_ifft15/result_word[0][79]$_DFFE_PP_``, its successor
``u_ifft15/result_word[0][67]$_DFFE_PP_`` moving from ``_001690_`` to ``net12521``.

Not run
-------

``make own-checks`` was not run as a whole, and neither was sign-off on the spare flow. ``make check-spares``
ran twice: on the first build's ``spares.odb`` as both databases (fails with the ``dont_touch`` line above)
and on the routed ``final.odb`` (passes). The intermediate databases were checked by calling the script
directly. Only the three faults above were written by the committed generator; the other rules (resized,
moved, re-oriented, not FIRM, foreign tie load or driver, scan chain, clock tree, added spare, lost
``dont_touch`` and the distance limit) were seen to fail only on throw-away copies of a placed database with
hand-made islands, which are not kept. In the same way, the trace was seen to fail with ``spare
spare_i05_sdfh_0 is on a chain`` on a throw-away copy of the placed netlist with that spare put into chain 3.

Used spares of an ECO
---------------------

A metal-only ECO wires spares into the design, so the check above fails on its database with one fault for each
wired pin. On the ECO trial's database it gives::

    SPARES FAIL: input tied elsewhere 4, output connected 4 (1326 spares in 78 islands, 9101 registers, limit 25 um)

``scripts/check_spares.py --changes LIST`` (``SPARE_CHANGES`` in ``make check-spares``) reads the ECO's change
list by the stage's own rules and fails on any line that is not ``create_net``, ``connect`` or ``disconnect``
with its names. The list is played on the spare pins from their connections in ``spares.odb``, so a
``disconnect`` from a net that the pin is not on is a fault as well. The spares that it names are printed apart
with their pins and nets. A used spare keeps its master, place and orientation, every pin that the list names
must be on the net where the list leaves it, and its other inputs stay on the island's tie net. ``SE`` and
``SI`` of a used scan flop stay there in every case, because an ECO register joins no chain. Every other spare
is judged as before. The distance table then counts the used registers as functional ones and measures to the
unused spares alone. It is printed without a verdict, since the 25 um limit is a rule of the base layout.

The scan trace and the shift simulation now list apart every spare register whose ``CLK`` is on a net other
than a spare tie net, with that net, and do not count it as a scan flop. Spare scan flops still on their tie
nets are left out as before, and a functional scan flop on no chain still fails.

``tests/cases/spares/used_spares.py`` writes three copies of the routed ``final.odb`` with a committed list
played on them without routing (the check reads connections and places only). ``register_used.txt`` makes
``spare_i40_sdfh_0`` a ``clk_half`` register fed through ``spare_i40_inv_0``. ``scan_enable_off_tie.txt`` also
puts its ``SE`` on the scan enable net of its neighbours, and the third copy moves the register one site.
The Release 1.4 list ``eco/saturated/changes.txt`` was played the same way on a copy of ``final.odb``, since its
ECO database was not built yet.

.. list-table::
   :header-rows: 1

   * - Database
     - ``--changes``
     - Verdict
   * - Release 1.3 ``final.odb``
     - none
     - PASS, 9101 registers, worst 22.46 um, as before
   * - ECO trial ``final.odb``
     - ``tests/cases/eco/trial.txt``
     - PASS, 4 used (the inverter pairs of ``i39`` and ``i77``)
   * - ``register_used.odb``
     - ``register_used.txt``
     - PASS, 2 used, 9102 registers (1 a used spare)
   * - ``register_used.odb``
     - none
     - FAIL, ``input tied elsewhere 1, output connected 1, on a clock tree 1, on a scan chain 1``
   * - ``scan_enable_off_tie.odb``
     - ``scan_enable_off_tie.txt``
     - FAIL, ``used spare input off its tie net: spare_i40_sdfh_0/SE on net8470, not spare_i40_tie0``
   * - ``used_spare_moved.odb``
     - ``register_used.txt``
     - FAIL, ``moved: spare_i40_sdfh_0 at 151.362 135.000, 151.308 135.000 in the reference``
   * - ECO trial ``final.odb``
     - ``register_used.txt``, which was not played on it
     - FAIL, ``not as listed 5`` beside the trial's 8 faults
   * - ECO trial ``final.odb``
     - ``tests/cases/eco/functional_cell.txt``
     - FAIL, ``line 4 is no change of a metal-only list: move ...``
   * - copy of ``final.odb`` with ``eco/saturated/changes.txt`` played
     - ``eco/saturated/changes.txt``
     - PASS, 19 used, 9106 registers (5 used spares)

Release 1.3's three bad copies from ``bad_spares.py`` fail as before, with ``missing 1``, ``floating input 1``
and ``output connected 1``. A list with a comment alone, a missing list and a line short of a name each give
``SPARES FAIL``. A throw-away list with a ``disconnect`` from the wrong tie net, a pin that the inverter lacks
and a spare of no island gives ``change list 3``.

The Release 1.4 list leaves less cover than the base. Among the kinds that it uses, the worst distances are:

====== ============ ============ ============================================
Kind   Unused left  Worst (um)   Registers over 25 um
====== ============ ============ ============================================
sdfh   153          22.46        0
dffhqn 76           27.22        14, worst ``u_grid_bank30/fill_rdata[200]``
nand2  76           25.60        4
nor2   75           26.03        7
and2   77           25.65        3
or2    76           25.33        2
aoi21  77           23.92        0
inv    151          23.76        0
====== ============ ============ ============================================

The trial's four inverters alone take the inverter figure from 19.87 to 25.60 um (2 registers over 25 um).

The scan checks, run by ``make check-scan-chains`` with ``FLOW_DIR`` on the Release 1.3 build:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Printed
     - Verdict
   * - Release 1.3 ``final.v``
     - ``156 spare scan flops left out``, none in use
     - PASS
   * - ECO trial ``final.v``
     - ``156 spare scan flops left out``, none in use
     - PASS
   * - ``final.v`` after ``spare_clocked.py``, ``spare_i40_sdfh_0`` on the clock of ``u_cordic/quadrant[1]``
     - ``spare_i40_sdfh_0, clock clknet_clkleaf_clk_half_129``, 155 left out
     - PASS
   * - the same, with one flop off chain 0 by ``off_chain.py``
     - ``8938 flops on chains, 8939 scan flops in the netlist``
     - FAIL
   * - netlist of the copy with the Release 1.4 list played
     - 5 in use (two ``sdfh`` on ``clk_apb``, one ``sdfh`` and one ``dffhqn`` on ``clk_half``, one ``dffhqn`` on
       ``clk_quarter``), 153 left out
     - PASS

Each shift simulation took about 130 s, and ``check-spares`` 7.5 s and 0.76 GB.

Not run: ``make own-checks`` as a whole, and the clock-tree and clock-slew checks on the trial's database. The
Release 1.4 ECO database does not exist yet, so its figures above come from connections played without routing,
from the list as it stood. ``check-reset-x`` was run with ``CHECK_RTL=rtl`` only (PASS), and ``check-latency``
was not run. Neither the shift simulation nor the trace checks the function of a spare register in use.
