Design review
=============

The plan was reviewed by working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that
covers it. Rows R1 to R7 come from the first round, rows C1 to C5 from a second reading of the plan and
requirements, in which nothing was run. Row C6 comes from the four-state reset check, which failed on the
design of run 04. Rows H1 and H2 come from a review of the plan for the hand-off models, rows H3 and H4 from a
review of the plan for the designed clock distribution, row H5 from a later reading of the requirements
against the released layout, rows S1 to S5 from a review of the plan for the spare cells and the metal-only
ECO, rows E1 to E5 from a review of the plan for Release 1.4's status bit made on the spares, rows F1 to F5
from a review of the plan for the second layout revision, Release 2.0, and rows P1 to P5 from a review of the plan
for power recovery, Release 2.1. The last column names the bench run, test or
flow run that was run on the design as it stands and shows the case handled.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the divider held by ``rst_n``, the divided registers saw no edge in reset. With traffic
       running and ``rst_n`` low for 32 fast cycles, ``s_axis_tready`` stayed 1 and the neighbour completed
       beats that nothing captured, and a stuck ``egress_strobe`` repeated a stale word.
     - serious
     - The divider counts through ``rst_n`` until the divided domains have taken their reset. The port
       handshake registers take the domain reset at a quarter edge (see C4 and C6).
     - bench run ``resets``: ``rst_n`` mid-packet, no beat accepted and no strobe in reset, a beat at the
       first cycle after reset, minimum length
   * - R2
     - Quarter-rate ports opened before the first frame strobe aligned the divider. At a release phase of 1
       to 3 fast periods our quarter edge was off the neighbours', so inputs were sampled mid-change and the
       alignment stretch lost a beat and repeated a word.
     - serious
     - Half and quarter domains stay in reset until Q\ :sub:`2` after the first frame strobe, and
       ``interface.rst`` states when each port opens.
     - bench runs ``reset_phase`` (three release phases, egress strobe at E0 + 2308, ports closed until
       Q\ :sub:`3`)
   * - R3
     - A reset of one side alone broke the APB handshakes: an access waiting for a domain in reset hung
       ``apb_pready``, a twiddle write waiting for its grant was later done with reset-value address and
       data, and a pending commit copied defaults.
     - moderate
     - Reset states are synchronized across. Accesses that need the datapath complete with
       ``apb_pslverr`` while it is in reset. Request payloads have no reset (see C5). The datapath
       holds its copy through ``rst_n`` while the APB side keeps a commit, and clears it otherwise, so it
       leaves reset with the last committed set without a request that ``COMMIT`` would show (see C2).
     - bench run ``resets``; unit tests ``tests/unit/control`` (``tb_commit_reset`` for commits around
       ``rst_n`` and ``apb_presetn``)
   * - R4
     - With every role changing at the drain start, a buffer filled for one symbol period. The 30 kHz and
       15 kHz receive windows were disjoint, so no single timing advance served both parts.
     - moderate
     - Fill closes 3,000 quarter cycles before each buffer's own drain start, two buffers of a part fill at
       once, sections are routed by symbol number, early and late sections are dropped and counted.
     - bench run ``workload`` with one timing advance; bench run ``ingress`` with early and late sections
   * - R5
     - Rotations and the symbol index followed every symbol strobe, so a missing strobe dropped a symbol
       and a misplaced one changed the word interval.
     - moderate
     - The timer counts from the frame strobe alone and only compares the symbol strobes.
     - bench run ``strobes`` (missing and misplaced strobe, output unchanged, ``SYMBOL_ERR`` set)
   * - R6
     - The insertion caps left 10 ps of tree spread inside the 80 ps crossing skew, since the divider and
       its bypass multiplexer take about 100 ps at the slow corner. Gate enables from divided registers saw
       about 120 ps.
     - serious
     - The divider is clocked off the root, divided trees are built shorter (fast leaves 320 to 350 ps,
       divided 350 to 400 ps), fast-clock gate enables come from fast registers.
     - ``make check-clock-tree-slow`` and ``-fast``. Not met yet at the slow corner. Run 04 reached 568 ps
       on the fast tree and 522 to 546 ps on the divided ones, with 163.8 ps across crossings. In run 05 the
       divider sits at the top of the clock channel, the engine and half-band clock gates are split by
       placement cluster, and the trees reach 370.5 ps (fast), 411.2 ps (half) and 388.8 ps (quarter) after
       the tree stage, with 92.3 ps across the worst crossing (``runs/05_closure.rst``). The fast corner
       passes. In run 06 the clock gates are grouped within 60 um, and after the tree every crossing is
       within 80 ps at both corners (56.6 ps at SS), the fast tree spreading over 329.1 to 395.7 ps. On
       the routed database the crossings stay within 64.9 ps, but one gate whose clock net was rerouted
       round the macro row takes the fast leaves to 559.9 ps (``runs/06_closure.rst``). With the ECO
       keeping the routed guides (run 07) the fast leaves reach 431.9 ps and the worst crossing is 59.2 ps;
       that gate, fed from a leaf buffer across two macros, still sets the fast tree's 122 ps of skew
       (``runs/07_eco.rst``). Run 08 moves such gates to a nearer leaf buffer after the tree; on its final
       database the fast tree spans 280.6 to 357.1 ps at SS, but the quarter tree reaches 440.8 ps with
       99.1 ps of skew, and the quarter-to-fast crossing into ``grid30_1`` is 128.9 ps at SS and 105.3 ps at
       FF, while every crossing path has positive slack at both corners (``runs/08_closure.rst``). Run 09
       cuts leaf clusters wider than 60 um at the tree stage: the quarter tree ends at 397.4 ps, the half
       tree at 433.2 ps, and the worst crossing is 119.1 ps at SS and 90.2 ps at FF
       (``runs/09_closure.rst``). Run 10 cuts such leaves into clusters within 40 um and sizes up clock
       drivers with a pin over 60 ps in the ECO: sign-off's clock-pin slew passes (48.3 ps at TT), but the fast
       tree spans 289.5 to 402.8 ps at SS with 113.3 ps of skew, the half tree ends at 420.6 ps, and the worst
       crossing is 96.5 ps at SS and 66.1 ps at FF, while every crossing path keeps positive slack at both
       corners (``runs/10_closure.rst``). Run 11 builds the designed distribution of ``doc/plan.rst``
       (``CLOCK_TREE=designed``): on its final database the fast tree spans 315.4 to 347.4 ps at SS, the half
       tree 350.7 to 383.8 ps and the quarter tree 364.3 to 392.3 ps, with the worst crossing at 66.1 ps at
       SS and 32.9 ps at FF. Only the fast window is missed, by 133 leaves under 320 ps
       (``runs/11_designed_tree.rst``). Run 13, the second version, meets insertion and skew as well (fast
       318.8 to 349.9 ps, half 369.4 to 399.0 ps, quarter 374.7 to 404.4 ps, crossings 76.7 ps at SS and 37.5
       ps at FF) and misses the windows by 42 fast and 81 quarter-rate leaves, up to 4.6 ps
       (``runs/13_designed_tree.rst``). Runs 14 and 15, the third version (run 15 is the release run of
       Release 1.2), meet every window at SS: fast 326.6 to 345.4 ps, half 353.8 to 391.4 ps, quarter 361.4 to 398.8 ps, worst
       crossing 67.0 ps; at FF the trees' skews are within 33.3 ps and the crossings within 46.0 ps. Both
       checks pass (``runs/14_designed_tree.rst``). Closed for Releases 1.2 to 2.0. Open again on the layout
       of the receive-window and commit mends: on run 22c's final database the check fails at SS with quarter
       leaves up to 410 ps (141 outside the window, the latest behind one quarter-rate tap whose far local tree
       the tree stage placed 52 um away) and crossings of 90.5 ps (half to quarter) and 84.0 ps (quarter to
       fast); at FF it passes with 58.0 ps (``runs/22_layout.rst``). Run 23 (tree stage of 768dded, taps
       within 40 um) brings every leaf into its window at SS (fast 323.6 to 345.7 ps, half 355.2 to
       390.7 ps, quarter 355.4 to 399.4 ps) and passes the clock-slew checks, but misses one crossing:
       88.1 ps from the quarter register ``u_symbol_timer/xform15_start`` to the fast clock gate of
       ``u_ifft15/scale_run``, whose clock pin sits one level above the fast leaves. The mend of the
       commit rule loads ``scale_run`` in both engines on an enable taken from the quarter-rate transform-start
       pulse, so that fast-clock gate's enable no longer comes from fast registers as this row's measure says
       (``runs/23_layout.rst``). At FF the check passes with 51.0 ps. Since 7b71ce0 each engine registers the
       pulse in the fast domain before that load, and in a synthesis of it the gate's enable comes from two
       fast registers. Run 25 lays out that RTL (tree stage of e7650e3, which also splits a small gate whose
       registers span more than 40 um): both checks pass on its final database, with fast 320.0 to 344.3 ps,
       half 364.6 to 397.7 ps and quarter 357.5 to 394.3 ps at SS, the worst crossing 74.6 ps at SS (fast to
       half, into ``u_grid_bank15/drain_rdata[65]``) and 41.1 ps at FF; the worst quarter-to-fast capture is
       now a register, at 71.8 ps (``runs/25_layout.rst``). Closed on run 25.
   * - R7
     - The 12 um channel between ``grid30_0`` and ``grid30_1`` took 1,046 pins and about 706 um\ :sup:`2`
       of drivers and capture registers, 70% of the channel before scan, tree and hold cells.
     - moderate
     - Only pin multiplexers and hold cells sit at the pins, one set of pin registers per role per part,
       capture registers in the north band.
     - placement and global route of the full design: channel density 30 to 34%, no overflow at the pin
       edges, the busiest channel at 57% of its tracks after the tree (``runs/grt_congestion.png``), and
       detailed routing with no violation (run 04). Run 05 moved the capture registers and left 54 gcells of
       overflow at this channel's mouth and six routing violations at the pins of ``grid30_0``. The channel is
       20 um wide since run 06, which routed globally with no overflow and in detail with no violation
       (``runs/06_closure.rst``).
   * - C1
     - A neighbour sends symbol 0's strobe together with the frame strobe, while the quarter domain is
       still in reset. A timer started by the first strobe it sees would call symbol 1 symbol 0.
     - serious
     - The timer counts symbol 0 from the frame strobe (T\ :sub:`0` = Q\ :sub:`0`), and symbol strobes are
       only compared, from Q\ :sub:`2` on.
     - bench run ``strobes`` (strobe with the frame strobe, output on the expected words)
   * - C2
     - After ``rst_n`` the datapath asked for the configuration again, but the APB side held only the
       working registers, so it loaded uncommitted values. A commit waiting for a symbol boundary could
       also be torn by later writes.
     - moderate
     - A commit copies the working registers into a committed set on the APB side, a second commit is
       refused until the acknowledgement, and the datapath loads only the committed set.
     - unit test ``tests/unit/control`` (committed +100, working -200, ``rst_n`` pulse); bench run
       ``resets``
   * - C3
     - A commit took effect at the next 30 kHz boundary, which is the middle of a 15 kHz symbol, and 576
       quarter cycles before the old symbol had left the port.
     - moderate
     - Each part takes a new configuration only at a symbol's transform start, and the symbol carries it
       through drain, rotation, interpolation and mixing.
     - bench run ``apb`` with ``tests/cases/commit`` (each symbol with one configuration)
   * - C4
     - An asynchronously asserted reset forced ``s_axis_tready`` and ``egress_strobe`` low between edges,
       inside the setup window of neighbours running on the same PLL.
     - serious
     - Reset assertion is synchronized like its release, so the ports close at a quarter edge. The divider
       stop of C6 comes only after that edge.
     - by construction in ``reset_sync``; bench run ``resets`` checks the ports close at a quarter edge;
       unit test ``tests/unit/control`` (``tb_clock_reset``: both domains in reset by S + 15, no divided
       edge after the stop at S + 18)
   * - C5
     - An APB reset cleared a pending twiddle request's address and data before the fast domain saw the
       reset, so a grant in that gap wrote 0 to twiddle word 0.
     - moderate
     - Address, data and committed set have no reset, only the request bit does, and the payload stays
       until the other side has dropped its acknowledgement.
     - unit test ``tests/unit/control``; bench run ``resets`` (read back accepts only the old or new word)
   * - C6
     - With ``rst_n`` low from power-up the divider had no known state, and it was loaded only as the fast
       reset was released. The quarter-domain port registers saw no known edge in reset, so
       ``s_axis_tready`` and ``egress_strobe`` were unknown for 11 fast cycles after ``rst_n`` rose.
     - moderate
     - The divider stops with both clocks high 16 fast cycles after ``rst_n`` is sampled low (half) and
       2 cycles later (quarter), after the ports have closed. A half-domain flag set at the stop keeps
       ``rst_quarter`` asserted until the first half edge after the release, so the stop's quarter edge
       closes the ports even from an unknown start. The divider is still loaded at the release.
     - four-state reset check ``tests/xcheck/run.sh`` (power-up and a second reset in operation); bench
       runs ``resets`` and ``reset_phase``; unit test ``tests/unit/control``
   * - H1
     - The model check compared arc figures only. A top SDC with a wrong multicycle on the quarter-rate
       ports, counted on the capturing quarter-rate clock so that ``egress_data`` is allowed about 11.75 ns
       instead of 3.617 ns, changes no arc, and the check still passed.
     - serious
     - The check also times every port budget of the functional SDC through the models with
       ``fhc_slice_top_func.sdc`` and the specification's budgets (1.6 ns west, 1.8 ns east, 1.45 ns on
       ``symbol_strobe``, on the quarter-rate clock), and compares setup and hold slack with flat timing of
       the block. The lines are for functional mode only, and each has its reason in the file and in the
       integration notes.
     - ``make check-handoff-models``: 442 budget slacks within 0.23 ps of flat timing at SS and 0.15 ps at
       FF on run 10's database. With ``HANDOFF_CASE=wrong_clock`` every quarter-rate output's setup slack
       is 8138 ps over flat timing and the check fails (``runs/handoff_models.rst``).
   * - H2
     - "Every port, early and late" met ports with no arc by constraint (``scan_mode`` and ``scan_enable``
       held, ``scan_out`` constant in function, hold false paths on ``rst_n``, ``apb_presetn`` and
       ``scan_in``) and 74 APB figures for which the flat search found no early path. A check that fails on
       them never passes, and one that tolerates them lets a generator leave the APB read data without hold
       arcs.
     - serious
     - The expected arcs come from the functional SDC as the timer holds it. Port sides without an arc by
       constraint are listed, and the check confirms that neither the models nor the full design has a path
       there. A side that the SDC times and the flat search does not find stops the generator and fails the
       check. The 74 figures had been lost to the old check's own port matching, which gave the APB bus
       bits budgets on ``clk_fast``, and are now found and compared.
     - ``make check-handoff-models``: 904 figures on 452 port sides at each corner, 34 port sides without an
       arc (``runs/handoff_models.rst``).
   * - H3
     - A make variable that selects the designed tree does not enter the stage keys (the tree stage was
       keyed on its inputs with an empty settings field), so switching it reuses the other tree's databases.
     - serious
     - ``CLOCK_TREE`` (``builder`` or ``designed``) is the settings field of the tree stage's key, with the
       script it selects among the key's inputs, and enters the keys of global route, both hold stages,
       routing and both ECO stages, whose scripts read it. The clock-balance stage sits in the key chain
       between routing and ``eco_func`` when the variable is ``designed``.
     - In one build folder that held run 10's builder databases, ``make CLOCK_TREE=designed cts`` rebuilt
       the tree stage (checksum 49bcde11, the same as run 11's tree stage), the hold stage was then due,
       and ``make cts`` rebuilt run 10's tree stage bit for bit (57e5d994). The builder flow with the new
       keys rebuilt run 10's ``final.odb`` with the same checksum (``runs/11_designed_tree.rst``). Since
       Release 1.2 the designed tree is the default and ``make CLOCK_TREE=builder`` builds the released tree
       of Releases 1.0 and 1.1; the clock-slew repair stage joined the chain between routing and the
       balance, keyed on the variable like its neighbours, and the ECO's key now lists the balance
       procedures that its designed-tree step reads. A clean clone of commit 044edfb rebuilt run 14's
       databases from the RTL with the same checksums up to ``final.odb``, and a clean clone of 3686768
       rebuilt run 15's databases up to ``final.odb`` with the same checksums, and its
       ``make signoff`` exited 0 (SIGNOFF PASS and every own check) (``runs/14_designed_tree.rst``). With the designed tree as the default,
       ``make CLOCK_TREE=builder`` rebuilt run 10's ``final.odb`` with the same checksum (dc84dc80).
   * - H4
     - Judging the trees at the tree stage on placement estimates repeats run 10's error (45.2 against
       54.0 fF, 66.3 against 96.2 ps), and the tree stage reports arrivals with the 5% derates in, about
       17 ps at 350 ps.
     - serious
     - Trees are judged by ``make check-clock-tree-slow`` and ``-fast`` (derates off) at the tree stage and
       at global route, and estimate against extraction is recorded for every designed net
       (``make clock-nets-STAGE``, ``scripts/clock_nets_table.py``). The designed nets were not routed
       ahead of the signal nets, so the judgement before detailed routing rests on estimates for them too.
     - ``runs/11_clock_nets.rst``: on run 11 the estimates are pessimistic for the designed nets, a median
       1.31 times the extracted wire load at the tree stage and 1.37 times at global route, and the leaves
       20 to 40 ps later on estimates than extracted. Routing was started with the global-route figures
       over the windows, and the routed database is balanced again with extraction
       (``runs/11_designed_tree.rst``). Runs 14 and 15 (``runs/14_clock_nets.rst``, 107 nets): median 1.35 times the
       extracted wire load at the tree stage and 1.43 times at global route; no designed net read over
       40 ps of slew at global route, and routing started with the fast and half trees 11 and 17 ps over
       their windows on estimates. The final database meets every window.
   * - H5
     - The SDC limits every clock path to 60 ps of slew, and the requirements ask for our own reading of
       it at every pin of the tree, at each corner and mode, with the tree built to meet it at SS. Sign-off's
       ``clocks`` check reads register clock pins at TT only, and the closure work had removed the own check
       as a repeat of it. On run 10's final database three memory clock pins behind grid-bank
       ``buffer_clock`` gates read 88.2 to 91.6 ps at SS, and leaf buffer inputs reach 172.2 ps.
     - serious
     - The own clock-slew check is restored as the requirements state it, six sessions in
       ``make own-checks``. The designed clock distribution, the default since Release 1.2, drives each
       memory clock pin from a BUFx16f beside it, keeps top wires short with repeaters, and repairs any pin
       over 55 ps on the routed database.
     - ``make check-clock-slew-MODE-CORNER`` on run 10's final database fails in both modes at every
       corner, with 94, 46 and 40 of 11,237 pins over 60 ps at SS, TT and FF (``runs/clock_slew.rst``).
       On run 11's designed tree every register, gate and memory clock pin is under 60 ps at SS (memories
       20.9 ps), and 31, 8 and 6 of 11,656 pins are over at SS, TT and FF (worst 81.3 ps on the APB root's
       input, then free-branch buffers of the largest quarter-rate taps and the first fast top level). Run
       13 adds a buffer at the APB pin, 16 quarter-rate taps and stronger top levels, and leaves 3, 1 and 1 of
       11,812 pins over (worst 67.3 ps at SS on the first fast top level) (``runs/13_designed_tree.rst``).
       Runs 14 and 15 start each top tree at its source, put repeaters on top wires over 60 um and add a
       repair stage on the routed database: all six sessions pass on run 15, 11,664 pins, worst 49.9 ps at SS, 46.5 ps at TT
       and 45.8 ps at FF, memory clock pins 20.5 ps (``runs/14_designed_tree.rst``). Closed.
   * - S1
     - Every functional register but the divider's is a scan flop after ``flow/scan_swap.tcl``. Spare scan flops
       on no chain make ``tests/scan/trace_chains.py`` fail ("N of M scan flops are on no chain"), so ``make
       own-checks`` and ``make signoff`` fail. Spares created before the stitch stop ``flow/scan_stitch.tcl``
       ("has 0 clocks").
     - serious
     - The spares are created by their own stage after placement, where the stitch runs. The chain trace and
       the shift simulation leave out ``spare_*`` by name and print how many they left out.
     - ``make check-scan-chains`` on run 16's routed netlist passes: "8939 of 8939 scan flops on chains, 156
       spare scan flops left out", and the shift simulation passes with 8 chains. The clean clone of 5db8e20,
       whose trace did not yet leave out the spares, failed it ("8939 flops on chains, 9095 scan flops in the
       netlist"). A copy with one functional flop off chain 0 fails both ("1 of 8939 scan flops are on no
       chain") (``runs/spare_check.rst``). Closed.
   * - S2
     - ``flow/clock_prepare.tcl`` walks every ``ICG*`` instance and reads its output net's loads. A spare clock
       gate has no output net, so the tree stage ends on a Tcl error, and given a net with no sinks the same
       loop resizes it.
     - serious
     - The gate split and the balance's local roots leave out ``spare_*`` and print the count. A spare clock
       gate keeps its cell and place.
     - Run 16's tree stage reached ``cts.odb`` ("clock gate split: 78 spare clock gates left out", "local
       roots: 78 spare clock gates left out"), and ``scripts/check_spares.py`` finds every spare unchanged on
       the tree, hold, route, balance and final databases (``runs/spare_check.rst``). Closed.
   * - S3
     - odb refuses to connect or disconnect a pin of a ``dont_touch`` instance or net (ODB-0369, -0370, -0372).
       A ``dont_touch`` spare register stops the tree builder, which the flow still runs for ``apb_pclk``, and
       the trial's first edit, taking a spare input off its tie net, stops the ECO stage.
     - serious
     - ``dont_touch`` goes on the spare gates, clock gates, tie cells and tie nets only. The spare registers
       are held by their FIRM status and the spare check. The ECO stage clears ``dont_touch`` only on the
       spares and tie nets that its change list names, after checking that each is a spare, and stops on a
       list that names a functional cell to be moved or resized.
     - Run 16's tree stage completed with the spares in. The first spare database had no ``dont_touch`` on its
       78 clock gates, which the spare check failed ("dont_touch missing 78"); 5db8e20 fixed it. The trial's
       ``changes.rpt`` lists each of its 20 edits, and ``tests/cases/eco/functional_cell.txt`` stops the stage
       with two faults before any edit (``runs/eco_metal.rst``). Closed.
   * - S4
     - ``make check-utilisation`` allows 54% within 2 points and read 55.9% on run 15, about 9,430
       um\ :sup:`2` of placed cells in a 40,655 um\ :sup:`2` core, so 2% of spares would read 56.4%. Read on
       the placement database, which precedes the spares, it would report a layout that is not the one built.
     - serious
     - The check reads the spare stage's database and prints the utilization with and without the spares. The
       specification's 54% is judged on the functional cells, and ``doc/plan.rst`` gives both figures.
     - ``make check-utilisation`` on run 16's spare database: 55.86% without the spares, 56.34% with them
       (193.3 um\ :sup:`2`, 2.05% of the functional cells), PASS on the first. Closed.
   * - S5
     - Written after extraction, the ECO database and GDS lose the router's patches (as ``flow/final.tcl``
       records), and ``routing`` or ``drc`` fails. A DEF streamed from a folder of its own through the flow's
       ``klayout.lyt`` loses its signal vias with warnings only.
     - serious
     - The ECO stage writes the database, DEF and netlist before extraction, extracts in a session of its own,
       and streams with a layer file whose LEF paths count from its own folder. It counts the GDS's vias
       against the base's.
     - The trial on run 16 (``tests/cases/eco/trial.txt``) passed the whole sign-off with ``frozen`` against
       the base: ``drc``, ``lvs`` and ``routing`` pass, and its GDS holds the base's 3,950,576 via cuts plus
       the trial's 19. Streamed with a layer file for another folder, the scratch trial's GDS lost 871,398
       cuts with warnings only, and the via count failed it (``runs/eco_metal.rst``). Closed.
   * - E1
     - The plan stopped the ECO stage unless the rebuilt base's GDS had Release 1.3's checksum. KLayout writes
       the date into a GDS's library and structure records (``runs/10_closure.rst``), so every clean rebuild
       would stop there and the release could never be built.
     - serious
     - The stage compares the base's ``final.odb`` and ``final.v`` with the checksums in
       ``runs/handoff_manifest.txt`` before any edit and stops on a difference. Release 1.3 was rebuilt once
       early to see whether its database repeats.
     - On run 16 both checksums match (``c5c48d86...``, ``7bb757e7...``), and the manifest of
       ``tests/cases/eco/wrong_base_manifest.txt`` stops the stage before any edit. The early rebuild and the
       release run are recorded in ``runs/17_saturated.rst``.
   * - E2
     - The plan lifted the RTL freeze and edited ``rtl/`` in place, with the base built from an archive of the
       old commit. ``build/flow`` would then hold a layout of the new RTL that is never released, and the spare
       check's reference, the utilization check, the ECO's default base and the hand-off would all read it.
     - serious
     - ``rtl/``, ``tb/``, ``model/``, ``constraints/``, ``flow/`` and ``build/flow`` stay Release 1.3's. The
       change is ``eco/saturated/saturated.patch``, applied by make to a copy under ``build/eco/saturated``,
       and the ECO has its own configuration (``signoff/fhc_slice_saturated.toml``) with the locked limits,
       the copy's ``design.json``, ``[frozen]`` and goals on ``frozen``'s figures. ``design`` and the corner
       bench left the shared settings.
     - ``make signoff`` of the release run (``runs/17_saturated.rst``).
   * - E3
     - New gate nets named as the new synthesis names them collide with the base, because Yosys numbers
       anonymous nets in one range across the design and any RTL change renumbers them. The stage refuses a
       net that exists, and where no collision occurs the name belongs to unrelated logic.
     - moderate
     - Only the registers' outputs, after the spare inverter that each register drives, take their RTL names
       (``u_combiner/sat_combined``, ``saturated``, ``u_apb_regs/u_status_sync/sync_stage1[4]`` and the others).
       Gate nets take an ``eco_`` prefix, and each group of lines is headed by the RTL signal that it builds.
     - The stage's edit report on ``eco/saturated/changes.txt``: 19 nets created, none refused, 89 pin edits.
       ``equiv`` proves every register's next state against the copy's synthesis.
   * - E4
     - The stage destroys and routes again every net that the list names, so a spare register's clock pin on a
       leaf net routes that whole leaf again with its registers. Quarter leaves end at 398.5 ps against the
       400 ps window at SS and hold at FF has +0.94 ps. Routing clock nets again moved run 13's leaves by -5.3 to
       +8.8 ps, and the plan allowed no fix of a clock miss.
     - serious
     - For each domain the leaf near the island with the most window and hold margin was chosen, and its
       registers' arrivals and hold slack were read before and after (``scripts/leaf_margins.py``). The
       sticky register moved to island ``i11`` beside ``clk_quarter_190`` (19.7 ps inside the window) rather
       than island ``i72`` beside ``clk_quarter_194`` (7.1 ps). Every touched net was routed again; no option
       that keeps a net's wires was used.
     - The before-and-after table of ``runs/17_saturated.rst``; ``make own-checks-saturated`` (clock windows
       and clock slew) and sign-off's hold on the ECO's database.
   * - E5
     - The plan's saturation test was the corner bench's replay case, an extra bench, which sign-off runs for
       coverage and mutants only, while ``gatesim`` runs the top-level bench's runs in ``design.json``. Neither
       the gate-level test of the ECO nor the failing run on Release 1.3's netlist would have come from
       sign-off.
     - moderate
     - The test is the run ``+test=saturated`` of the top-level bench in the copy's ``design.json``, so
       ``gatesim`` runs it on the copy's synthesized netlist and on the ECO's routed netlist.
     - ``gatesim`` of the ECO's sign-off passes 22 of 22 items. The same run fails on Release 1.3's synthesized
       and routed netlists from all four starts ("STATUS.SATURATED is 0 in quarter cycle Q_30333, expected 1")
       (``runs/17_saturated.rst``).
   * - F1
     - The plan ran the ECO trial's sign-off inside ``make signoff`` after the base's. The trial's configuration
       has the name ``fhc_slice``, and every run empties ``build/signoff/NAME/``, so the base's report and the
       power figures read from it would be replaced by the trial's, as happened to run 16's base report. The
       trial also adds about an hour to the release run.
     - serious
     - ``make signoff`` runs the base's sign-off and own checks alone. The trial's sign-off runs outside it, in
       a work folder of its own (``--out build/signoff/eco_trial``), after the base's report and power figures
       are kept.
     - The base's record run wrote ``build/signoff/fhc_slice`` and ``runs/power_baseline.rst`` was made from
       it before the trial's sign-off ran in a clone of its own with ``--out build/signoff/eco_trial``. The
       trial's report: 29 checks passed, ``frozen`` and ``equiv`` among them; ``record`` failed because that clone
       held the rows from before Release 2.0's record. In the release clone of run 19, after ``make signoff`` had
       ended, the trial's sign-off with ``--out build/signoff/eco_trial`` ended in SIGNOFF PASS with 30 checks,
       ``record`` among them, and left the base's report in place (``runs/eco_metal.rst``).
   * - F2
     - The plan asked for SIGNOFF PASS, then ``--release``, then a renewed record. The record's rows for
       ``fhc_slice`` were run 15's and hold ``excepted_endpoints`` exactly (10,045), and the folded RTL adds
       five registers, so the first whole run and ``--release`` would fail on ``record``.
     - serious
     - On the final layout the whole sign-off runs with ``--record`` first, with its other checks judged, the
       rows are committed, and ``--release`` runs after them.
     - ``signoff run --record`` on run 18 at 5da166c: SIGNOFF PASS with 28 checks, rows committed in aea6eac.
       ``signoff run --release`` in the release clone at aea6eac: SIGNOFF PASS with 29 checks, ``record`` among
       them. ``make signoff`` in that clone failed in sign-off on timing time-outs beside the trial's sign-off
       (``runs/18_revision.rst``). Run 19, ``make signoff`` in a fresh clone of the release commit 0f1029a, ended
       in SIGNOFF PASS with 29 checks, ``record`` against the committed rows among them (``runs/19_release.rst``).
   * - F3
     - The plan's fix of the tag broadcast, a copy of the tag register for each group of its loads, would be
       undone by synthesis, which merges equal registers, and a rebuild would reproduce the +1.8 ps path.
     - serious
     - Each copy is its own ``always_ff`` with a ``keep`` attribute. The copies are counted in ``synth.v`` and the
       split fan-out is read there before placement.
     - ``synth.v`` of 9e727cb holds the 16 copy registers (``select_byte0`` to ``select_byte3``), bit 0 of
       each driving 129, 128, 128 and 128 leaf pins against 513 for the one register before; a ``keep`` on the
       signal alone had left one copy. At global route neither transform's select broadcast was among the worst
       paths, and run 18's worst setup path at sign-off is the 512-point transform's broadcast (+5.47 ps), whose
       copies were not adopted for their area (F5, ``runs/18_revision.rst``).
   * - F4
     - The plan asked the bench to expect ``SATURATED`` at its exact cycle. The specification gives a window
       (set at the egress strobe edge of the first limited word, read as 1 at most four ``apb_pclk`` edges
       later), the model has no APB clock, and an exact check could only copy one RTL pipeline. Held fixed for
       power recovery, it would fail designs that meet the specification.
     - serious
     - The bench expects 0 on every read sampled before the strobe edge and 1 on every read sampled at or after
       the fourth ``apb_pclk`` edge after it, places reads on both sides of both bounds, and fails when no read
       fell on one of them.
     - ``+test=saturated`` passes on the RTL and fails on a copy whose ``STATUS`` bit 5 comes one
       ``apb_pclk`` edge late ("STATUS.SATURATED is 0 on pclk edge 4 after the strobe of word 4401, expected 1")
       and on a copy whose reads are not placed ("SATURATED was not read on both sides of the strobe and of the
       fourth pclk edge after it") (``tb/README.rst``).
   * - F5
     - The plan asked for 54% starting utilization with and without the spares. The check judges the
       functional cells within 2 points. Run 16 had 55.86% without the spares (about 57 um\ :sup:`2` of cells
       left inside the bound) and 56.34% with them, so the second figure can't pass on the kept footprint, and
       the fold and any timing fix take from the first.
     - serious
     - Utilization is judged on the functional cells as the check does, the figure with the spares is reported,
       and an RTL fix's area is weighed against the 57 um\ :sup:`2` before it is adopted.
     - ``make check-utilisation`` on Release 2.0's spare database: 55.89% without the spares (PASS) and
       56.36% with them, reported. Copies of the select in the 512-point transform as well (a020492) placed
       56.3% without the spares and were not adopted (``doc/plan.rst``, Release 2.0).
   * - P1
     - The synthesis clock-gating pass can only tie an ICG's test enable low, synthesis merges every constant 0
       onto one tie cell, and the scan stage connected ``SE`` only on the flops that it swapped. With ``SE`` at 0,
       a register behind a new gate shifts only when its functional enable happens to be high, so the own scan
       check fails while shift-mode timing still passes. ``ICG*`` is also on the synthesis ``dont_use`` list.
     - serious
     - Synthesis places the gates itself (``clockgate`` with ``ICGx2_ASAP7_75t_L`` named), so the ``dont_use``
       list stays. The scan stage connects the test pin of every clock gate, as the Liberty views name the gates
       and their test pins, to ``scan_enable``, and the own scan check fails on a gate whose ``SE`` does not come
       from ``scan_enable``.
     - ``make check-scan-chains`` on build 20a's routed netlist: 8 chains, 8,956 flops, every bit after exactly
       its chain's length, and 356 clock gates taking ``SE`` from ``scan_enable``. The same check fails on a copy
       of that build's netlist with one gate's ``SE`` on the synthesized tie cell ("clock gate clkgate_split_10_3
       takes SE from _113399_/L, not from scan_enable") (``runs/20_power.rst``).
   * - P2
     - The plan counted on threshold-voltage recovery, but the designed tree's buffers, the gate copies and the
       divider's cells are SLVT by design and take 5.74 of the 6.21 mW of SLVT cells, and a rule of a setup margin
       above X also passes cells with no data path, among them the divider's ``INVx3_SL`` and ``AO22x2_SL``,
       whose swap would delay ``clk_half`` and ``clk_fast`` past their windows.
     - serious
     - The recovery in ``flow/vt_swap.tcl`` takes only gates with a finite worst setup slack above 25 ps at SS and
       leaves out, by query, every cell with a clock on a pin, the fan-in of the divided clocks' sources, the
       Liberty views' clock gates, registers and memories. The clock network's power is worked on through gating.
     - Build 20a's ``vt_swap`` list (``build/flow/vt_swap/recovery.rpt``): 8,166 SLVT cells before and 2,218
       after; none of the 5,953 swaps is on a clock-tree cell, a clock gate, a register, a memory or one of the six
       divider cells that the tree stage lists (read from the list); the own clock-window check after it
       passed at SS and FF (fast up to 347 ps, half up to 385 ps, quarter up to 395 ps at SS).
   * - P3
     - The plan judged each measure's saving at the tree stage. Hold repair, route, ``clock_repair``,
       ``clock_balance`` and the ECO change the clock network later, so a tree-stage saving does not hold.
     - moderate
     - The tree stage only ranks the measures; each adopted saving is measured on a build through
       ``clock_balance`` with sign-off's ``power`` check (extracted parasitics, the workload on the netlist, at
       least 95% of pins annotated), in ``signoff/fhc_slice_stage.toml``.
     - ``runs/20_power.rst``: run 19's build measured 47.005 mW at ``clock_balance`` and 20a, with the gates of
       synthesis, 43.726 mW (3.279 mW less, against 2.42 mW expected); 20c, with the nested enables and without
       the APB gates, 43.315 mW. The tree stage's figures were used only to rank the builds.
   * - P4
     - The plan read enable hold shares from the report's activity. The final netlist holds no enable net, and Q
       toggles count a reload of the same value as a hold, which overstates the savings.
     - moderate
     - ``make enable-shares`` synthesizes the RTL to registers that keep their enables and runs the locked bench's
       workload on that netlist; every group names its enable by its RTL net or source line.
     - ``runs/power_analysis.rst`` (``make power-baseline`` with ``make enable-shares``): 138 enable groups of
       eight or more registers and 55 groups without an enable, each with the enable or valid signal by its RTL
       net or source line and its share of the workload. The three RTL gates' hold shares from that run (78.9%,
       90.4% and 95.5%) equal those read from sign-off's own activity.
   * - P5
     - With the die pinned, Release 2.0's 9,421 um\ :sup:`2` of functional cells filled 55.89% of the core
       against the check's 56%, about 46 um\ :sup:`2` left. Enables added in the RTL remove no multiplexer, so
       any net growth past that fails ``make check-utilisation``.
     - moderate
     - No enable is added in the RTL. The gates of synthesis take the place of each group's hold multiplexers,
       and a group under eight registers keeps them, since a gate and its leaf buffer take 0.57 um\ :sup:`2`
       against 0.09 to 0.13 um\ :sup:`2` of multiplexer a register.
     - ``make check-utilisation`` on run 20's spare database: 8,906 um\ :sup:`2` of functional cells, 54.62%
       without the spares (PASS, Release 2.0: 55.89%) and 55.09% with them. No enable was added in the RTL.
