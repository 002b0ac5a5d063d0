Reset phase on the routed netlist
=================================

The reset-phase simulation (``tests/reset_phase/``) ran on the final routed netlist of run 18, Release 2.0
(flow of commit 5da166c; ``final.v``, 81,323 cells, 9,192 flip-flops, 239 clock gates, 8 memories). It was run with Icarus 13 and the kit's RVT Verilog models, three
runs in parallel::

    make reset-phase-gl FLOW_DIR=<flow folder> RESET_PHASE_DIR=<work folder>

Each run releases ``rst_n`` at another fast-clock phase of the quarter edges that an earlier alignment set
up, and sends the frame strobe at another distance from the release (the table in
``tests/reset_phase/README.rst``). The preparation found the two divider flip-flops as the only clock
sources.

Result
------

.. list-table::
   :header-rows: 1

   * - ``+phase``
     - ``rst_n`` released
     - E0
     - First egress strobe
     - After power-up
   * - 0
     - edge 2796, quarter edge + 0
     - 2860 (release + 64)
     - E0 + 2308
     - E0 + 2308
   * - 1
     - edge 2797, quarter edge + 1
     - 2863 (release + 66)
     - E0 + 2308
     - E0 + 2308
   * - 2
     - edge 2798, quarter edge + 2
     - 2865 (release + 67)
     - E0 + 2308
     - E0 + 2308

::

    phase 1: rst_n low from fast edge 2669, released at 2797, 1 fast cycles after the quarter edge 2796
    phase 1: E0 is 66 fast cycles after the release, and 3 after a quarter edge of the first alignment
    phase 1: release: E0 at fast edge 2863, first egress strobe at E0 + 2308
    RESET PHASE GL PASS: first egress strobe at E0 + (2308, 2308, 2308) fast cycles in release phases (0, 1, 2), expected 2308 in all, 51 s

The same three figures, and the same release edges and E0, came from the routed netlists of run 15 (58 s), run 14 (52 s), run
13 (51 s), run 10 (82 s), run 09 (118 s), run 08 (87 s), run 07 (79 s), run 06 (84 s) and run 04 (commit
d641d73, 98 s) and the synthesized netlist of run 05.

Bad input
---------

``tests/reset_phase/free_running_divider.py`` cut the divider flip-flops of a routed netlist from their
hold and clear logic and let them count from the ``rst_n`` release. On run 06's netlist the check
failed::

    phase 1: ERROR first egress strobe at E0 + 2306, expected E0 + 2308 (fast edge 5323)
    phase 2: ERROR first egress strobe at E0 + 2309, expected E0 + 2308 (fast edge 5325)
    RESET PHASE GL FAIL: first egress strobe at E0 + (2308, 2306, 2309) fast cycles in release phases (0, 1, 2), expected 2308 in all, 72 s

Phase 0 happens to meet the frame strobe at the divider state that the alignment would have set. On run 04's
netlist the same cut gave (2308, 2306, none).

Not checked
-----------

The fourth release phase is not run. The simulation is functional, without the routed delays, so it says
nothing about timing at the divider. There is no ingress traffic or APB access during the runs, and the
netlist will be run again when the next one is built.
