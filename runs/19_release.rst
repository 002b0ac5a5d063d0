Run 19: the release run of Release 2.0
======================================

Run 19 is ``make signoff`` in a fresh clone of the release commit 0f1029a, with an empty build folder, at the
flow's fixed thread counts (four or eight a stage). It built Release 2.0 from the RTL, ran its sign-off with
``record`` against the committed rows, and ran the own checks. make exited 0 after 3 hours 25 minutes (13:02 to 16:27). Mutant draws, bench runs and
one CI clone ran beside the flow until 14:46, and the sign-off ran alone.

The flow built the same files as run 18's two builds: ``final.odb`` sha256 ``4a158f47...`` and ``final.v``
``876b6166...``, the checksums in ``runs/handoff_manifest.txt``. So this is the third build from the RTL with the
same database, and every layout figure of run 18 holds for it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synth, floorplan
     - 13:04
     - Release 1.3's outline, die 289.44 x 146.88 um
   * - place, spares
     - 13:23
     - 55.9% utilization without the spares
   * - cts, hold
     - 13:30
     -
   * - grt, grt_hold
     - 14:08
     - the last global route left 36 gcells of overflow (35 on M6, 1 on M4), as in run 18
   * - route
     - 14:40
     - 0 violations
   * - clock_repair, clock_balance, eco
     - 15:31
     -
   * - vt_swap, final
     - 15:33
     - ``before: worst setup -10.8 ps at SS``, 27 gates swapped in one round, ``after: worst setup 5.5 ps at SS,
       worst hold 0.3 ps``
   * - GDS, final timing
     - 15:36
     -
   * - sign-off
     - 16:18
     - SIGNOFF PASS, 29 checks, 2,541 s
   * - own checks
     - 16:27
     - exit 0

Sign-off
--------

``signoff run signoff/fhc_slice.toml --out build/signoff/fhc_slice`` (signoff 1.6d), as ``make signoff`` calls it::

    PASS  slack        36 of 36 items passed, 2318 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fhc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 18's rows in ``runs/signoff.csv``:

===================================== ======================================================
Figure                                Run 19
===================================== ======================================================
Setup                                 +5.466 ps at SS, +196.8 ps at TT, +243.7 ps at FF
Hold                                  +14.1 ps at SS, +6.2 ps at TT, +0.332 ps at FF
Power at TT                           47.00 mW, 34.98 mW in the memories, 5.75 mW in the clock network
IR drop                               0.75% (5.2 mV)
Cells, cell area                      81,393 placed, 10,741 um\ :sup:`2`
Endpoints                             10,064 excepted
Coverage, mutants                     99.76% lines, 99.43% branches; 96.7% and 90.0%
===================================== ======================================================

The mutant check's notes give 85.0% of the control-logic draw for the design's own bench alone, with the
corner bench adding one, as at run 18.

Own checks
----------

``make own-checks`` (9 minutes) passed every check::

    SCAN PASS: 8 chains, 8956 flops, every bit arrived after exactly its chain's length (704 to 1583) in 4877 test clocks
    UTILISATION PASS: 55.9% of the core in functional cells and macros (target 54%, within 2 points)
    SLVT PASS: 10.8% of cells are SLVT (limit 28%)
    CLOCK TREE PASS (slow corner, ...): insertion clk_fast 347 ps, clk_half 397 ps, clk_quarter 388 ps, worst crossing skew 60.1 ps, 0 misses
    CLOCK TREE PASS (fast corner, ...): insertion clk_fast 233 ps, clk_half 261 ps, clk_quarter 255 ps, worst crossing skew 33.0 ps, 0 misses
    CLOCK SLEW PASS (func mode, slow corner, ...): 11757 pins, worst 51.5 ps at clktap_clk_quarter_14/A, 0 over 60 ps

The reset check, the latency check (3.50 to 4.00 quarter cycles), the spare check and the clock slew at TT and
FF in both modes passed as well, with run 18's figures.

Hand-off
--------

``make handoff`` after the sign-off took 15 minutes beside the ECO trial and passed its model check at SS
(largest difference 0.41 ps) and FF (0.21 ps), as on run 18. The netlist, the LEF, the four Liberty models and the
SDC files have run 18's checksums. The GDS and the three SPEF files have the same sizes and other checksums,
because the GDS library header and the SPEF ``*DATE`` line hold the time at which they were written (here
``15:34:37`` and ``15:34:21``). ``runs/handoff_manifest.txt`` now gives run 19's files. The ECO stage checks only
``final.odb`` and ``final.v`` against it, and those are unchanged.

What this run did not repeat
----------------------------

The crossing table, the reset-phase gate-level simulation, the long run and the pictures were not run again,
since the database is the same file as run 18's, and neither were the three bad inputs of the hand-off model
check (``runs/handoff_models.rst``), whose Liberty models are the same files. The ECO trial on this run's
database is in ``runs/eco_metal.rst``.
