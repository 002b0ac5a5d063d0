Long run: one frame and the start of the next
=============================================

No run of sign-off reaches the subframe (1 ms) or the frame (10 ms) boundary, so the phase restart at 30
kHz symbol 28 and 15 kHz symbol 14, and the wrap of the symbol and frame counts, had not been seen at the
ports. The long run in ``tests/long`` replays the case ``tests/cases/frame`` over 311,900 egress words,
from the alignment to the end of 15 kHz symbol 141 (symbol 1 of frame 1), and compares every word with
the reference model. Data is sent only in the symbols around both boundaries, so the words there also show
that the rotation phase was carried over the empty symbols between them.

The run was made on commit d641d73 with uncommitted testbench changes (``tests/long``,
``tests/cases/frame``). The working tree also held uncommitted changes of ``rtl/clock_reset.sv`` and
``rtl/fhc_slice.sv`` (divider and reset), which the run simulated::

    OUT=build/long tests/long/run.sh

Result
------

Wall time was 105 s on one core: 4 s for the case check against the model, about 12 s for the Verilator
build and 89 s of simulation (10.2 ms of simulated time). Lines from the run:

.. code-block:: text

    frame: PASS, 0 differences over 311900 words (13250 with samples)
    case tests/cases/frame/: 2736 beats, 538 APB operations, 311900 words, 13250 with samples, HB1_TAPS 23
    word 30720, subframe 1 of frame 0: 70a8df6e4093fed4
    word 307200, subframe 0 of frame 1: f0445f6802ab80a0
    read 048: 00000002
    read 04c: 00000002
    read 008: 00000002
    compared 311900 words (13250 with samples) over 11 subframe starts, 2736 beats taken
    BENCH PASS
    LONG RUN PASS in 89 s

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - every word at its quarter cycle, 13,250 with samples, all others zero samples
     - pass
   * - marks, including the frame marks on words 0 and 307,200
     - pass
   * - 30 kHz symbols 27 to 29 and 279 to 281, 15 kHz symbols 13 to 15 and 139 to 141 against the model
     - pass
   * - sections for symbol 279 (late) and symbol 2 (early) of each part across the wrap
     - 2 early, 2 late
   * - ``STATUS`` after the second frame strobe at E0 + 11,059,200
     - ``ALIGNED`` only (no ``FRAME_ERR``, no ``SYMBOL_ERR``)

Seen to fail
------------

The same run was made on bad inputs:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First error
   * - copy of ``rtl/`` whose phase rotators restart at every second subframe (``phase_rotator``)
     - word 30,697 (15 kHz filter tail ahead of word 30,720), run stopped at 100 errors after 9 s
   * - copy of ``rtl/`` whose grid banks open symbol 280 instead of symbol 0 of frame 1 (``grid_bank``)
     - word 307,175 (sections for symbol 0 of frame 1 dropped)
   * - copy of the case with bit 0 of word 307,300 inverted in ``nonzero.hex``
     - ``frame_case.py --check`` and ``run.sh`` fail with one difference; the testbench alone stops with
       exactly one error on word 307,300

Copies of ``rtl/`` carrying the three surviving mutants of sign-off (25, 101 and 105, see
``tb/README.rst``) all pass the long run, in 81 to 83 s each.

Gate-level run
--------------

``run.sh`` has since taken a netlist in place of the RTL (``NETLIST``, or ``LONG_NETLIST`` for make), with
the cell, clock gate and memory models of the scan check (``tests/long/README.rst``). It was run on
Release 2.0's routed netlist, the ``build/flow/final.v`` of run 19, from commit 5cc493f with the uncommitted
netlist mode of ``tests/long`` and ``tests/scan/run_scan.py``'s model code moved into two functions that
both checks call. ``RUN19`` stands for the clone in which run 19 was built::

    make long-run LONG_NETLIST=RUN19/build/flow/final.v LONG_DIR=/tmp/long_work/rel20

The run passed with the same words as the RTL at every subframe start:

.. code-block:: text

    netlist .../build/flow/final.v: 81323 cells (9192 registers, 239 clock gates, 8 memories), 534008 without connections
    build in 170 s
    word 30720, subframe 1 of frame 0: 70a8df6e4093fed4
    word 307200, subframe 0 of frame 1: f0445f6802ab80a0
    read 008: 00000002
    compared 311900 words (13250 with samples) over 11 subframe starts, 2736 beats taken
    BENCH PASS
    LONG RUN PASS in 324 s

.. list-table::
   :header-rows: 1

   * - Wall time, beside other work on the machine
     - RTL
     - Release 2.0's netlist
   * - case check and netlist models
     - 3 s
     - 7 s
   * - Verilator build, four threads
     - 6 s
     - 170 s
   * - simulation of 10.2 ms, one thread
     - 64 s
     - 324 s (31.5 us of simulated time a second)
   * - whole run of ``run.sh``
     - 73 s
     - 8 min 21 s

The scan check, ``run_scan.py`` on the same netlist after the move, still gave ``SCAN PASS`` with 8 chains
and 8,956 flops.

The netlist mode was seen to fail on a copy of the same netlist in which the D input of the register
``u_symbol_timer/symbol[8]`` is tied to 0. The 30 kHz symbol count then goes from 255 to 0, a count that no
run of sign-off reaches. The copy was written outside the checkout by::

    sed "/u_symbol_timer\/symbol\[8\]\\\$_SDFFE_PP0P_ /,/;/ s/\.D([^)]*)/.D(1'b0)/" final.v > /tmp/long_mutant/symbol8_tied.v

It changes one line. Symbol 256 took the marks of symbol 0, and from word 304,985, just ahead of 15 kHz
symbol 139, the words that should carry samples were zero. The run stopped at 100 errors:

.. code-block:: text

    ERROR word 280880 marks 1011, expected 0011 (fast edge 10155096)
    ERROR word 280880 is b000000000000000, expected 3000000000000000 (fast edge 10155096)
    ERROR word 304985 is 0000000000000000, expected 0000200040000001 (fast edge 11022876)
    BENCH FAIL 100 errors, first: word 280880 marks 1011, expected 0011
    LONG RUN FAIL in 306 s (exit 0), see /tmp/long_mutant/out/run.log

Not checked
-----------

Only one frame wrap is run, with the second frame strobe on its edge. A missing or misplaced later frame
strobe, traffic in every symbol of a frame, a commit near a boundary and HB1 lengths other than 23 are not
run. The long run is not part of ``make ci``, since it would add about two minutes to a pipeline that
already takes 18.

The gate-level run has no delays, so it can show neither a timing fault nor a crossing that would behave
differently with the real clock insertion delays. Static timing and the crossing table cover those. Its
cell models come from the same Liberty reader as the scan check's, so a fault of that reader would pass
both, and its memories are the bench's models rather than views of the macros. It was made with one seed
of random register state (7), on Release 2.0's netlist alone, and with one bad netlist. A change that acts
only late in the frame, as that one does, is found only after most of the run.
