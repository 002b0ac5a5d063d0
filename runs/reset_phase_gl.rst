Reset phase on the routed netlist
=================================

We ran the reset-phase simulation (``tests/reset_phase/``) on the final routed netlist of commit d641d73,
whose RTL is that of 6845080 (``final.v``, 77,207 connected cells, 8,923 flip-flops, 8 memories). It was
run from the checkout at d641d73 with Icarus 13 and the kit's RVT Verilog models, three runs in parallel::

    make -f Makefile -f tests/reset_phase/reset_phase.mk reset-phase-gl FLOW_DIR=<flow folder> \
      RESET_PHASE_DIR=<work folder>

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
    RESET PHASE GL PASS: first egress strobe at E0 + (2308, 2308, 2308) fast cycles in release phases (0, 1, 2), expected 2308 in all, 97 s

The whole target took 98 s of wall time, and 101 s on a repeat. Of that, netlist preparation took 3 s, the
Icarus build 14 s (1.5 GB) and the three runs about 80 s in parallel. A second build with every launch delay set to zero
gave E0 + 2308 in all three runs as well.

Bad input
---------

``tests/reset_phase/free_running_divider.py`` cut the divider flip-flops of the same netlist from their
hold and clear logic and let them count from the ``rst_n`` release. The check failed::

    phase 1: ERROR first egress strobe at E0 + 2306, expected E0 + 2308 (fast edge 5323)
    phase 2: ERROR release: no egress strobe within 2460 fast cycles of E0 at fast edge 2865 (fast edge 5325)
    RESET PHASE GL FAIL: first egress strobe at E0 + (2308, 2306, none) fast cycles in release phases (0, 1, 2), expected 2308 in all, 94 s

Phase 0 happens to meet the frame strobe at the divider state that the alignment would have set.

Not checked
-----------

The fourth release phase is not run. The simulation is functional, without the routed delays, so it says
nothing about timing at the divider. There is no ingress traffic or APB access during the runs, and the
netlist will be run again when the next one is built.
