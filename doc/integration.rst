Integration notes
=================

These notes are for the chip team that places ``fhc_slice`` sixteen times in the gateway. The block is
flat, 289.44 um by 146.88 um, with eight memories in a row along the south edge. Signals route on M1 to
M7, and M8 and M9 carry only the supply mesh. Port timing and behaviour are specified in
``interface.rst``. These notes describe main's layout, run 25 (``runs/25_layout.rst``), which passed sign-off in
both modes at SS, TT and FF and every one of the project's own checks. It is not released: the released layout is
Release 2.0's (run 18, release commit 0f1029a), whose notes are those of that commit. Run 25 has Release 2.0's
die, pins and supply straps; the section Main's layout after Release 2.0 below gives what changed for a top. The
items still open are listed at the end.

The figures below come from the final database of run 25 (``final.odb`` with sha256 ``fb3c486a...``, the
database that sign-off judged in that run). Its synthesis, floorplan and placement are run 24's (commit b79472f),
its clock tree that of commit e7650e3 and its last stages those of 8c8fa29. The clock, port and chain figures are
the output of ``make integration-figures`` (``scripts/integration_figures.py``), which reads the hand-off views
and the clock report that ``make handoff`` writes beside them.

Pins
----

Pins are placed by ``flow/floorplan.tcl``: the ingress stream on the west edge, the egress word on the east
edge, the strobes and APB on the north edge, and clock, reset and scan on the south edge inside the clock
channel between the 15 kHz and 30 kHz memory groups. Positions are measured along the edge from the south
west corner, from the LEF abstract.

===== ================= ====== ==== ===== ==============
Side  Port              Dir    Bits Layer Position (um)
===== ================= ====== ==== ===== ==============
north ``frame_strobe``  input  1    M5    119.8
north ``symbol_strobe`` input  1    M5    119.9
north ``apb_pwdata``    input  32   M5    140.9 to 148.5
north ``apb_prdata``    output 32   M5    141.0 to 147.5
north ``apb_paddr``     input  12   M5    141.2 to 174.7
north ``apb_pready``    output 1    M5    141.4
north ``apb_pslverr``   output 1    M5    143.6
north ``apb_pwrite``    input  1    M5    144.2
north ``apb_penable``   input  1    M5    144.4
north ``apb_psel``      input  1    M5    144.5
north ``apb_pclk``      input  1    M5    145.4
north ``apb_presetn``   input  1    M5    147.6
south ``scan_in``       input  8    M5    109.0 to 109.7
south ``clk_fast``      input  1    M5    121.8
south ``scan_out``      output 8    M5    121.9 to 122.6
south ``scan_mode``     input  1    M5    122.7
south ``scan_enable``   input  1    M5    122.7
south ``rst_n``         input  1    M5    122.8
west  ``s_axis_tdata``  input  64   M4    69.9 to 76.8
west  ``s_axis_tkeep``  input  8    M4    70.2 to 76.9
west  ``s_axis_tready`` output 1    M4    71.7
west  ``s_axis_tlast``  input  1    M4    75.3
west  ``s_axis_tvalid`` input  1    M4    77.0
east  ``egress_data``   output 64   M4    70.3 to 76.5
east  ``egress_strobe`` output 1    M4    75.1
===== ================= ====== ==== ===== ==============

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and its pins are the straps of the M9 mesh.

======= ====== ===== ====== ========== ========== ===============
Pin     Use    Layer Straps Width (um) Pitch (um) First at x (um)
======= ====== ===== ====== ========== ========== ===============
``VDD`` power  M9    13     1.6        21.6       8.36
``VSS`` ground M9    14     1.6        21.6       5.16
======= ====== ===== ====== ========== ========== ===============

Sign-off of run 25 put 43.7 mW into the block at the typical corner over the workload bench, 35.0 mW of it
in the memories (31.5 mW of it the stated figures below), and found a static drop of 0.62% (4.36 mV) on VDD and
0.50% (3.48 mV) on VSS with the straps fed at the block pins. The memories have no power view, so sign-off adds a stated figure to each instance: 6.0 mW
for a 256x256, 3.5 mW for a 256x128 and 1.5 mW for a 256x32 (``[power] macro_mw`` in
``signoff/fhc_slice.limits.toml``). Every power figure that includes them is an estimate. The top's own
drop adds to the block's, so the 3% limit per rail has to be shared between the two levels.

Clocks
------

``clk_fast`` comes from the fronthaul PLL on the south edge, and ``apb_pclk`` is asynchronous to it. The
block divides ``clk_fast`` by 2 and by 4 itself. The first frame strobe after ``rst_n`` aligns the
dividers once, by stretching a divided cycle by up to three fast cycles, so that the quarter-rate rising
edges fall at Q\ :sub:`m` = E0 + 4 + 4m, where E0 is the fast edge that samples that strobe (Frame
alignment in ``interface.rst``). A neighbour finds its own quarter-rate phase from the same strobe, and its
quarter-rate clock must come from the same PLL.

The port budgets in ``constraints/fhc_slice_func.sdc`` count from the mean clock arrival at the block's
registers. For the quarter-rate interfaces to close, a neighbour's port registers must therefore see the
same ``clk_fast`` edge as late as our quarter-rate registers do, that is the top's delay to our ``clk_fast``
pin plus the mean below. The same holds for ``frame_strobe`` against ``clk_fast`` and for APB against
``apb_pclk``. The table gives the arrival from the clock pin of the block to the registers of each clock
(memories left out), one corner a session, with the extracted parasitics. The mean is taken over the early
and late arrivals, so the 5% derates cancel. The lowest ``clk_fast`` figures are the two divider
flip-flops, which are clocked off the root on purpose. In run 04 sign-off reported these means 43 to 46 ps
later at SS and 17 to 18 ps later at FF, with the clock pins driven by the ``BUFx2`` cell that the block SDC
sets on every input. That comparison was not repeated for runs 10, 15 and 16.

=============== ========= ============ ============== ============ ==============
Clock           Registers Mean SS (ps) Range SS (ps)  Mean FF (ps) Range FF (ps)
=============== ========= ============ ============== ============ ==============
``clk_fast``    3,171     315.0        46.2 to 325.4  214.9        34.5 to 221.4
``clk_half``    2,971     360.7        344.5 to 376.5 239.2        228.9 to 247.9
``clk_quarter`` 2,104     354.4        337.5 to 374.8 233.6        223.1 to 250.5
``clk_apb``     702       111.7        108.7 to 117.2 74.8         71.7 to 79.3
=============== ========= ============ ============== ============ ==============

The table is run 25's (``make integration-figures``). The trees meet the plan's windows: read with the derates
off as ``scripts/check_clock_tree.py`` reads them, the ``clk_fast`` leaves lie at 320.0 to 344.3 ps at SS (limit
350 ps), ``clk_half`` at 364.6 to 397.7 ps and ``clk_quarter`` at 357.5 to 394.3 ps (limit 400 ps), and the worst
crossing skew is 74.6 ps at SS and 41.1 ps at FF (limit 80 ps) (``runs/25_layout.rst``). Against Release 2.0
(run 18: means 317.1, 359.8, 353.6 and 133.3 ps at SS) the ``clk_fast`` mean is 2.1 ps earlier, ``clk_half``
0.9 ps later, ``clk_quarter`` 0.8 ps later and ``clk_apb`` 21.6 ps earlier, and at FF the means moved by -18.2 to
+0.3 ps. Neighbours balanced to Release 2.0's figures must be balanced again to the table above, the APB side
above all.

Resets
------

``rst_n`` clears the fast, half and quarter domains and ``apb_presetn`` the APB domain. Both are
asynchronous inputs that are synchronized inside in each domain they clear, at assertion and at release,
so the clocks must run while they are low. Their minimum low times are given in the Resets section of
``interface.rst``. The SDC gives them no input budget, only a bound of one period of the capturing clock to
the first synchronizer stage.

A reset of one side alone leaves the other side running on what it holds, so the two may be released in
either order. The usual start is:

#. Start ``clk_fast`` and ``apb_pclk``, and hold both resets low for at least their minimum times.
#. Release ``apb_presetn`` and ``rst_n``.
#. Wait until ``STATUS.FAST_RESET`` reads 0 before any twiddle access. Until then such an access completes
   with ``apb_pslverr``.
#. Configure the block over APB as below.
#. Send the first frame strobe, and the symbol strobe of symbol 0 with it. The quarter-rate ports open at
   Q\ :sub:`3`, and ``STATUS.ALIGNED`` shows the alignment.

``make reset-phase-gl`` releases ``rst_n`` at three fast-clock phases in the routed netlist. On run 25's
netlist the first egress strobe came at E0 + 2308 in each of them.

After ``rst_n`` ``CONTROL.COMMIT`` and ``STATUS.COMMIT_PENDING`` read 0. The datapath loads the last committed
set again when it leaves reset, which ``COMMIT`` does not show, so a commit may be written while it is in reset
(Resets in ``interface.rst``).

Configuration
-------------

Configuration goes over APB in this order. Register accesses take one wait state, and twiddle accesses
wait for the handshake with the fast domain, up to 9.4 us while a transform runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
     - Note
   * - 1
     - ``TWIDDLE30`` (0x400 to 0x7FC), ``TWIDDLE15`` (0x800 to 0xBFC)
     - needs the fast domain out of reset, and is kept through both resets
   * - 2
     - ``EAXC0`` to ``EAXC3``, ``SCALE30``, ``SCALE15``, ``NCO_SHIFT0``, ``NCO_SHIFT1``, ``START``,
       ``INC_NORMAL`` and ``INC_LONG`` of each set
     - working registers, with no effect until the commit
   * - 3
     - ``CONTROL.COMMIT`` written 1
     - accepted while the datapath is in reset too, and then loaded when it leaves reset
   * - 4
     - ``CONTROL.COMMIT`` read until 0
     - a second commit before that is refused with ``apb_pslverr``

A later commit takes effect at the next transform start of each part, and every symbol uses one
configuration whole, so reconfiguration in operation needs no reset. Symbol 0 of each part uses the set
loaded at the alignment.

Test
----

Scan shift runs at 100 MHz with ``scan_mode`` and ``scan_enable`` high and both clocks running. Chains 0
to 6 shift on ``clk_fast`` through the bypass multiplexers of the dividers, and chain 7 holds the APB
registers and shifts on ``apb_pclk``. In functional operation both scan inputs are tied low, and
``scan_out`` is then held at 0. The chains below are traced from the hand-off netlist, and ``make
check-scan-chains`` shifted every bit through run 25's netlist after exactly its traced length. The eight
chains hold 8,946 flops. The number of flops in each chain changes with every layout from the RTL.

===== ============== =============== ===== =======
Chain Input          Output          Flops Inverts
===== ============== =============== ===== =======
0     ``scan_in[0]`` ``scan_out[0]`` 1,584 no
1     ``scan_in[1]`` ``scan_out[1]`` 1,585 no
2     ``scan_in[2]`` ``scan_out[2]`` 990   no
3     ``scan_in[3]`` ``scan_out[3]`` 990   no
4     ``scan_in[4]`` ``scan_out[4]`` 991   no
5     ``scan_in[5]`` ``scan_out[5]`` 1,052 no
6     ``scan_in[6]`` ``scan_out[6]`` 1,052 no
7     ``scan_in[7]`` ``scan_out[7]`` 702   no
===== ============== =============== ===== =======

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` (``HANDOFF_DIR``) from the committed constraints and
the flow's final database, and lists each file with its size and sha256 in ``manifest.txt`` there and in
``runs/handoff_manifest.txt``. It writes the manifest only after ``make check-handoff-models`` has passed at
both corners. On run 25's database ``make handoff`` took 16 minutes, most of it in the model sessions, and its
manifest is ``runs/25_handoff_manifest.txt`` (``runs/handoff_manifest.txt`` is Release 2.0's). Only the manifest is committed. Layouts, netlists and parasitics follow from the database and are
large, and the repository holds none of them, but a delivered set can be checked against the committed
manifest. The SDC files are those of the current commit.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size (run 25)
   * - ``fhc_slice.gds``
     - layout, with the memories as empty cells (the kit has no layout for them)
     - 140 MB
   * - ``fhc_slice.v``
     - final netlist, with tap, filler and tree cells
     - 31 MB
   * - ``fhc_slice_func.sdc``, ``fhc_slice_shift.sdc``, ``fhc_slice_electrical.sdc``
     - the block's constraints of both modes, as committed
     - 10 kB
   * - ``fhc_slice_top_func.sdc``
     - the lines that a top adds for each instance timed with the models, functional mode only
     - 2 kB
   * - ``fhc_slice_SS.spef``, ``fhc_slice_TT.spef``, ``fhc_slice_FF.spef``
     - extracted parasitics
     - 143 MB each
   * - ``fhc_slice.lef``
     - abstract: pins, supply straps, and every layer closed over the whole outline elsewhere
     - 41 kB
   * - ``fhc_slice_SS_late.lib``, ``fhc_slice_SS_early.lib``, ``fhc_slice_FF_late.lib``,
       ``fhc_slice_FF_early.lib``
     - timing models at the slow and the fast corner, functional mode, late and early figures
     - 190 kB each

ASAP7 ships one set of extraction rules and no RC corners, and sign-off times SS, TT and FF with one
extraction, so the three SPEF files are the same extraction under the names that a corner setup expects.

The constraints are those of the block. The functional and shift SDC read ``fhc_slice_electrical.sdc`` from
their own folder and ``/opt/signoff/sdc.tcl`` from the sign-off installation, whose ``at_mean_arrival``
places each port budget at the register nearest the mean clock arrival. They are meant for timing the
block on its own or flat, with its netlist and SPEF.

Timing models
~~~~~~~~~~~~~

Each corner has two libraries of the same cell ``fhc_slice``. The late one holds the latest clock-to-output
of every output, the early one the earliest, and both hold the same setup and hold figures. A top reads
both, for example in OpenSTA::

    read_liberty -corner ss -max fhc_slice_SS_late.lib
    read_liberty -corner ss -min fhc_slice_SS_early.lib
    read_liberty -corner ff -max fhc_slice_FF_late.lib
    read_liberty -corner ff -min fhc_slice_FF_early.lib

The timer then takes the late library for max paths and setup checks and the early one for min paths and
hold checks. Read alone, the late library would give min paths its latest clock-to-output and hide hold
misses at the top.

The figures are generated from flat timing of the final database with its SPEF, one corner a session and
without derates (``flow/handoff_model.tcl`` and ``flow/handoff_liberty.py``), and each library says so in
its first line. A setup figure is the data delay from the port plus the register's setup time less the
capture clock's latency from the block's clock pin, taken at the worst register. A hold figure is that
latency less the data delay plus the hold time. A clock-to-output figure counts from the clock edge at the
block's pin. Setup and hold are tabled over an input slew of 5 to 160 ps, clock-to-output and output slew
over a load of 0.36 to 23.04 fF beyond the port. The output pins carry no capacitance of their own, since
the tables count the block's output wiring already.

Which ports have arcs follows from the functional SDC. A port with a budget has setup and hold, or late
and early clock-to-output, against the clock pin of its budget's clock. ``clk_half`` and ``clk_quarter``
come from ``clk_fast``, so the quarter-rate ports have their arcs from the ``clk_fast`` pin, with the
divider and the quarter-rate tree inside each figure. The resets and the scan inputs have only the bound of
one capturing period in the SDC and no hold check, so they have a setup arc and no hold arc. The table is
the output of ``make integration-figures``.

====== ============ ===========================================================================================================================================================================================
Models Clock pin    Ports with arcs
====== ============ ===========================================================================================================================================================================================
SS     ``apb_pclk`` ``apb_paddr``, ``apb_penable``, ``apb_prdata``, ``apb_pready``, ``apb_presetn``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``, ``scan_in``
SS     ``clk_fast`` ``egress_data``, ``egress_strobe``, ``frame_strobe``, ``rst_n``, ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``, ``scan_in``, ``symbol_strobe``
FF     ``apb_pclk`` ``apb_paddr``, ``apb_penable``, ``apb_prdata``, ``apb_pready``, ``apb_presetn``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``, ``scan_in``
FF     ``clk_fast`` ``egress_data``, ``egress_strobe``, ``frame_strobe``, ``rst_n``, ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``, ``scan_in``, ``symbol_strobe``
====== ============ ===========================================================================================================================================================================================

These port sides have no arc, and the check confirms that neither the models nor the full design has a
path there:

================================== ================= ===========================================================
Port                               Side              Reason
================================== ================= ===========================================================
``scan_mode``, ``scan_enable``     setup and hold    held at 0 in functional operation
``scan_out[7:0]``                  clock-to-output   no budget, held at 0 in functional operation
``rst_n``, ``apb_presetn``         hold              false path in the SDC, synchronized inside
``scan_in[7:0]``                   hold              false path in the SDC, deselected in functional operation
``apb_paddr[1:0]``                 setup and hold    read by no cell, since registers are word-aligned
================================== ================= ===========================================================

Quarter-rate ports
~~~~~~~~~~~~~~~~~~

Inside the block the quarter-rate registers are clocked only on the ``clk_fast`` edges at
Q\ :sub:`m` = E0 + 4 + 4m, and a neighbour on the same PLL, aligned by the same frame strobe, launches and
captures on the same edges (Frame alignment in the interface specification). A Liberty model cannot carry
that relation to OpenSTA: the OpenSTA 3.1.0 of OpenROAD 26Q2 reads a cell's ``generated_clock`` group
without a message and creates no clock from it (``runs/handoff_models.rst``). The top therefore sources
``fhc_slice_top_func.sdc`` after its own clocks. It finds every instance of ``fhc_slice`` by its cell and
adds these lines for the pins of the quarter-rate ports:

=================================================== ===========================================================
Line                                                Reason
=================================================== ===========================================================
``set_multicycle_path -setup 4 -end -to`` inputs    a word launched by the neighbour at Q\ :sub:`m` is captured
                                                    at Q\ :sub:`m+1`, four ``clk_fast`` cycles later, counted
                                                    on the capturing ``clk_fast`` pin
``set_multicycle_path -hold 3 -end -to`` inputs     the hold check stays on Q\ :sub:`m` itself
``set_multicycle_path -setup 4 -start -through``    a word launched by the slice at Q\ :sub:`m` is captured by
outputs                                             the neighbour at Q\ :sub:`m+1`, four cycles counted on the
                                                    launching ``clk_fast``
``set_multicycle_path -hold 3 -start -through``     the hold check stays on Q\ :sub:`m` itself
outputs
=================================================== ===========================================================

Counted on the neighbour's quarter-rate clock, the output lines would allow about 11.75 ns instead of
3.617 ns, and no arc would show it. The lines hold for functional mode only. In scan shift the dividers are
bypassed and every test clock edge launches and captures, so a shift-mode top reads none of them and times
the block flat. For the quarter-rate inputs the capture is at the ``clk_fast`` pin, so the top should give
the paths from its quarter-rate clock to ``clk_fast`` the quarter-rate uncertainty (108.5 ps for setup) with
``set_clock_uncertainty -from -to``, as the check does.

What the models do not hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Derates. The top applies its own 5% to the instance. The extra 10% on the typical-only memory arcs is
  left out, and paths through a memory are estimates in any case.
* The slew at the clock pins. Every figure counts from an ideal edge at ``clk_fast`` or ``apb_pclk``.
* Paths inside the block, the crossings among its clocks, and scan shift. Shift is timed flat.
* The budgets' clock latency. A neighbour has to see its clock as late as the block's registers do (table
  in Clocks above), and the top has to provide that.

Model check
~~~~~~~~~~~

``make check-handoff-models`` times the late and early models of each corner against flat timing of the
final database in its own sessions (``flow/handoff_check.tcl``), at 30 ps input slew and 10 fF, between the
models' index points. The expected arcs come from the functional SDC as the timer holds it, so a side that
the SDC times and the flat search does not find stops the check. It compares every figure of every arc and
fails on a missing or extra arc as on a difference over 2 ps. It then times every port budget of the
functional SDC through the models in a small top: a neighbour's clock for each budget, with the latency that
the block's budget counts from, the specification's budgets (1.6 ns west, 1.8 ns east, 1.45 ns on
``symbol_strobe`` and 5.5 ns on APB) and ``fhc_slice_top_func.sdc``. It compares each port's setup and hold
slack with flat timing of the block under the functional SDC, since a wrong multicycle changes no arc. Both
sides are timed without derates and without clock reconvergence pessimism removal. On run 25's database:

====== =========== ============= ================== =======================
Corner Arc figures Budget slacks Largest difference Verdict
====== =========== ============= ================== =======================
SS     904         442           0.31 ps            ``HANDOFF MODELS PASS``
FF     904         442           0.18 ps            ``HANDOFF MODELS PASS``
====== =========== ============= ================== =======================

``make check-handoff-models HANDOFF_CASE=arc_moved``, ``arc_removed`` and ``wrong_clock`` run the same
check on copies with one fault each (``tests/cases/handoff``). On run 25's models all three fail at SS and at
FF, each corner run as its own target (``runs/handoff_models.rst``).

Spare cells and metal-only changes
----------------------------------

The layout carries 81 islands of spare cells for functional fixes after the masks are made. Each island holds
two SDFHx1 scan flops, a DFFHQNx1, an ICGx2, NAND2, NOR2, AND2, OR2, XOR2, AO21, AOI21 and OAI21 gates, two
INVx2, a BUFx6f and a tie-high and a tie-low cell, 2.48 um\ :sup:`2` in all. The islands stand on a grid over
the north band (16 by 3), up the ingress and combiner columns and the four pin channels (5 each), and three on
the axis of the clock channel, so every register of run 25 has a spare of each kind within 22.79 um (limit
25 um). Their names give the island and kind
(``spare_i39_inv_0``), and the tie net of an island is ``spare_<island>_tie0``. ``doc/plan.rst`` gives the mix
and the grid, and the spare stage's report ``build/flow/spares/islands.rpt`` gives every island's point.

Every spare input is tied low by its island's TIELO and every spare output is open, so the spares draw only
leakage. They are in the netlist, the GDS and the SPEF that the block hands over, and a top must not remove
them or tie them anew. The spare registers have no clock, so a top's own constraint check lists their 243
clock pins as unclocked (three registers an island). They are left out of the scan chains.

A fix made only in metal reconnects spares and existing cells and routes the touched nets again
(``make eco-metal``, ``doc/plan.rst``). No cell moves and no pin of the block changes, so the LEF abstract and
the pin placement stay as delivered and the top's floorplan and power grid need nothing new. The netlist, the
SPEF and the timing models change, and the top must take the new ones and time the block again. The router
may re-route a few neighbouring wires beside the changed nets, clock wires among them, so the block's clock
arrivals are read again on every such change and the new figures come with it.

Main's layout after Release 2.0
-------------------------------

Run 25 is a new layout from main's RTL, so every layer changes and no cell keeps a place by design. The die
(289.44 x 146.88 um), every pin, the supply straps and the LEF abstract (sha256 ``3ea0b077...``, as in ``runs/25_handoff_manifest.txt``) are Release 2.0's, so the
top's floorplan, pin placement and power grid need nothing new. The top must load the new netlist, the three SPEF
files, the four Liberty models and the GDS, and balance its neighbours to the clock arrival table above. The SDC
files are those of Release 2.0. No port, register address or field is added or removed; the RTL keeps four rules
of ``interface.rst`` that Release 2.0 broke, and a top or its software sees these differences:

.. list-table::
   :header-rows: 1

   * - Rule (``interface.rst``)
     - Release 2.0
     - Run 25
   * - Receive window: a section is judged at the quarter edge that accepts the last byte of its header
     - judged when each PRB reached the grid fill, a few quarter cycles later and later still while the port
       stalled, so a section accepted just before a transform start could be dropped in ``DROP_LATE`` and one
       accepted before its buffer opened could be written
     - a section accepted before the transform start is written whole; a PRB accepted at or after it is not
       written and its section is counted once in ``DROP_LATE``; a section accepted before the drain start of
       symbol S-2 is counted in ``DROP_EARLY``. No PRB is written in part.
   * - Registers, Requests that meet: ``COMMIT`` after ``rst_n``
     - ``CONTROL.COMMIT`` and ``STATUS.COMMIT_PENDING`` read 1 after ``rst_n`` without a write, and a commit
       written in the datapath's reset was refused with ``apb_pslverr``
     - both read 0; a commit in the reset is accepted, reads 1, and is loaded when the datapath leaves reset
   * - Configuration commit: one configuration a symbol
     - a commit copied in the quarter cycle of a transform start could give the symbol the new scaling with
       the old ``START``, increments and ``NCO_SHIFT``
     - every setting of a symbol is taken in its transform-start quarter cycle, so the symbol has the old
       configuration whole or the new one whole
   * - Configuration commit, Phase rotation: symbol 0
     - a commit copied between the alignment and the start of symbol 0 changed symbol 0's ``START`` and
       ``NCO_SHIFT``
     - symbol 0 of each part keeps the set loaded at the alignment

Release 2.0
-----------

Release 2.0 is a new layout from the RTL (run 18, ``runs/18_revision.rst``), so every layer changes, the
front-end layers included, and no cell keeps a place by design. The footprint and the pins are kept: the die is
289.44 x 146.88 um, every pin is where the tables above give it, the supply straps are unchanged, and the LEF
abstract has Release 1.3's sha256 (``3ea0b077...``). The top's floorplan, pin placement and power grid need
nothing new. The top must load the new netlist, the three SPEF files, the four Liberty models and the GDS, and
balance its neighbours to Release 2.0's clock arrival table (these notes at 0f1029a), whose means moved by up
to 9.8 ps from Release 1.3's. The SDC files are those of Release 1.3. ``STATUS.SATURATED`` is now an ordinary register path, with its five registers on the scan
chains, and the ECO registers and spare names of Release 1.4 no longer exist.

Release 1.4
-----------

Release 1.4 added ``STATUS.SATURATED`` (``interface.rst``) to run 16's layout with a metal-only change
(the change list ``eco/saturated/changes.txt`` of its release commit bff5261, ``doc/plan.rst``). The figures in this section come from Release 1.4's ECO on
run 16, whose ``final.odb`` has sha256 ``4b47f4fe...``, compared with run 16's own database. The release run
(run 17, ``runs/17_saturated.rst``) built the same ``final.odb`` and ``final.v`` from a rebuilt base. Sign-off's power
and IR drop figures, the scan chain trace and the reset-phase simulation of Release 1.4 are run 16's (these notes
at bff5261); those above are run 25's.

The front-end layers are Release 1.3's. Each of the 618,079 instances, the 531,478 fill cells and 5,557 taps
among them, keeps its master, place and orientation, and no instance is added or removed. The five registers
and 14 gates of the change are spares that were already in the layout. The block pins and the supply straps
are unchanged, and the LEF abstract written from the ECO's database has Release 1.3's sha256
(``3ea0b077...``), so the top's floorplan, pin placement and power grid need nothing new.

The change creates 19 nets and routes 34 again. Besides the new nets these are nine existing signal nets
that gained a spare input, the tie nets of islands ``i11``, ``i22`` and ``i77``, and the clock leaves
``clknet_clkleaf_clk_half_215``, ``clknet_clkleaf_clk_quarter_190`` and ``clknet_leaf_16_apb_pclk``. Wires
changed on M2 to M7, and M1, M8 and M9 are as they were. The lengths are summed over the routed signal wires
of each database.

===== =========== ================ ===========
Layer Run 16 (um) Release 1.4 (um) Change (um)
===== =========== ================ ===========
M2    131,835.34  131,858.61       +23.27
M3    228,870.34  228,884.25       +13.91
M4    134,503.51  134,528.15       +24.63
M5    92,016.20   92,106.14        +89.95
M6    114,159.88  114,455.84       +295.96
M7    27,419.07   27,463.49        +44.42
===== =========== ================ ===========

Via cuts changed on V1 to V6, and V7 to V9 are as they were. The counts are those of the two GDS files
(``build/eco/saturated/vias.rpt``), cell and supply vias included. The signal wires of the two databases give
the same change on every layer.

===== ========== =========== ======
Layer Run 16     Release 1.4 Change
===== ========== =========== ======
V1    3,056,006  3,056,026   +20
V2    525,141    525,213     +72
V3    136,748    136,820     +72
V4    73,745     73,809      +64
V5    21,937     22,023      +86
V6    44,389     44,411      +22
V7    55,566     55,566      0
V8    37,044     37,044      0
===== ========== =========== ======

The top must load Release 1.4's netlist, the three SPEF files, the four Liberty models and the GDS again. The
LEF and the SDC files are the same files as Release 1.3's. ``make handoff`` writes Release 1.4's views when
``HANDOFF_SOURCE`` names the ECO's folder, here ``build/eco/saturated`` into ``build/eco/saturated_handoff``,
and their manifest is ``runs/handoff_manifest_saturated.txt``. The model check passed at both corners on the
ECO's views:

====== =========== ============= ================== =======================
Corner Arc figures Budget slacks Largest difference Verdict
====== =========== ============= ================== =======================
SS     904         442           0.26 ps            ``HANDOFF MODELS PASS``
FF     904         442           0.14 ps            ``HANDOFF MODELS PASS``
====== =========== ============= ================== =======================

The spare registers of the change join existing leaves, two on ``clk_half``, one on ``clk_quarter`` and two
on ``clk_apb``. Run 16's clock table (these notes at bff5261) holds for Release 1.4 to 0.1 ps. Every mean is the same, and the
earliest ``clk_half`` arrival moves from 334.4 to 334.5 ps at SS and from 223.0 to 223.1 ps at FF. The
registers counted become 2,972 on ``clk_half``, 2,115 on ``clk_quarter`` and 704 on ``clk_apb``. Five spare
registers now have a clock, so a top's constraint check should list 229 unclocked spare clock pins, the 234 of
Release 1.3 less these five.

Open items
----------

Nothing is open in sign-off or in the project's own checks on run 25. Its sign-off gave ``SIGNOFF PASS`` with
``--record``, 28 checks passed and six not applicable. It met setup by 10.67 ps at SS and hold by 0.46 ps at FF
in both modes, exceeded no slew or load limit, and had no clock pin over 60 ps at TT among the 8,948 register
clock pins that it reads. The project's clock-tree check meets the plan's windows and skews at SS and FF (worst
crossing 74.6 ps at SS), its clock-slew check finds every tree pin within 60 ps in both modes at SS, TT and FF,
and its spare check finds every spare as placed. These items stay open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Release
     - run 25 has no release run (``make signoff`` in a fresh clone with ``--release``); the released views are
       Release 2.0's
   * - Hold at FF
     - +0.46 ps on the worst path, a scan input in the 1024-point engine; the top's own derates and flat
       timing can take more than that
   * - Metal-only ECO trial
     - its change list names cells of Release 2.0's netlist and runs at 0f1029a; no trial has been made on
       run 25
   * - Memory views
     - typical timing only and no power view, so figures that include the memories are estimates
