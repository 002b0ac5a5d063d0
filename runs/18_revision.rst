Run 18: Release 2.0, the second layout revision
================================================

Run 18 is Release 2.0's layout: the RTL with ``STATUS.SATURATED`` folded in and the 1024-point transform's
bottom-select copies (commit 9e727cb, the same RTL as c31ec79), built from the RTL with Release 1.3's flow and the
new last stage ``flow/vt_swap.tcl`` (commit 5da166c). It was built twice in clean clones with empty build folders,
at eight threads a stage beside other runs:

* The first build (a clone of 9e727cb) went to the final database and missed setup by 1.6 ps. The clone was
  pulled to 5da166c, and make rebuilt it from the ECO stage. The record, the hand-off, the own checks, the
  crossing table, the reset-phase simulation, the long run, the pictures and the power table come from this build.
* The release clone (a clone of c31ec79) was built from the RTL beside it, stopped twice in the ECO stage and
  pulled to 5da166c, and make rebuilt it from the ECO stage. It was then pulled to the release record and ran
  ``make signoff``.

Both ended with the same ``final.odb`` (sha256 ``4a158f47...``) and ``final.v`` (``876b6166...``), and their
synthesis, tree-stage and global-route databases have the same checksums.

Stages of the first build
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synth
     - 02:26
     - 69,052 cells (sign-off's count), 16 select copies with their own names, bit 0 of each driving 128 or 129
       leaf pins (513 for the one register before)
   * - floorplan
     - 02:26
     - 8,592 um\ :sup:`2` of cells, core 40,530 um\ :sup:`2` by the plan's sizing, which rounds to Release 1.3's
       285.12 x 142.56 um core and 289.44 x 146.88 um die
   * - place, spares
     - 02:39
     - 70,573 functional cells of 9,421 um\ :sup:`2` (55.89% with the macros), 1,326 spares (56.36% with them)
   * - cts
     - 02:46
     - worst setup -23.7 ps at the tree stage (run 16: -19.8 ps), the 512-point transform's bottom select
   * - grt, grt_hold
     - 03:56
     - worst setup -88.6 ps at global route (run 16: -286.1 ps), the grid bank's role select into the 1024-point
       read capture; the last global route, which the router follows, left 36 gcells of overflow on M6, one track
       each, along y = 53 um between x = 155 and 180 um above the 30 kHz memories, where run 16's second repair
       route had its 102
   * - route
     - 04:28
     - 0 violations after eight passes (25,797, 4,997, 3,816, 208, 14, 1, 1, 0)
   * - clock_repair
     - 04:30
     - no clock pin over 55 ps at SS, nothing changed
   * - clock_balance
     - 04:48
     - leaves ``clk_fast`` 324.1 to 341.6, ``clk_half`` 359.9 to 391.0, ``clk_quarter`` 357.4 to 385.6 ps
       before the new route
   * - eco_func, eco
     - 05:26
     - setup -269.1 ps after extraction, 73 drivers resized and 70 nets split, 92 SLVT swaps, 11 sized gates and
       clock-root moves to +6.5 ps, 109 hold buffers; shift mode 4 hold buffers
   * - final (first)
     - 05:28
     - flow timing at SS -1.6 ps setup on one path, ``u_grid_bank30/role_xform[0]`` (``clk_quarter``) to
       ``u_ifft30/read_word[0][298]`` (``clk_fast``), with nine LVT gates and two 24-load buffers on it
   * - vt_swap, final
     - 06:20
     - the stage read -10.8 ps with both corners in one session, swapped 27 gates to SLVT in one round and read
       +5.5 ps; flow timing at SS +5.5 ps, at FF +0.3 ps hold

Raising the ECO stage's own swap margin from 10 to 20 ps (commit 84a6de2, reverted in 2e2cc3b) changed nothing:
the ECO stage swapped the same 92 gates, since the missing path read above 20 ps there and lost its margin to the
stage's own legalization, with moves of up to 33 um, and route.

Tried and not adopted
---------------------

The first builds of this revision ran side by side to the tree stage and to global route, each in a clean clone:

=============================================== =========== =========== =========== ================
RTL                                             Placed area Utilization Tree stage  Global route
=============================================== =========== =========== =========== ================
fold alone (d9f831f)                            9,418 um2   55.9%       -65.2 ps    -69.4 ps
copies in the 1024-point transform (9e727cb)    9,421 um2   55.9%       -23.7 ps    -88.6 ps
copies in both transforms (a020492)             9,583 um2   56.3%       -3.5 ps     not run
=============================================== =========== =========== =========== ================

At global route the fold alone had both transforms' select broadcasts as its two worst paths (-69.4 ps from the
512-point ``tag[4].bottom_select[0]``, -36.6 ps from the 1024-point ``tag[4].bottom_select[1]``). With the
1024-point copies neither transform's broadcast was among the worst at global route. The copies in both
transforms placed 165 um\ :sup:`2` more than the 1024-point copies alone, since the mapping of the adders
changed throughout the design (139 um\ :sup:`2` more logic at synthesis), which would have failed the
utilization check's 56%.

Sign-off
--------

``signoff run signoff/fhc_slice.toml --record`` on the first build at 5da166c: SIGNOFF PASS with 28
checks, ``record`` not compared, and 16 figures written to ``runs/signoff.csv`` (committed as aea6eac).

================================ ===========================================================================
Figure                           Run 18
================================ ===========================================================================
Setup                            +5.47 ps at SS (512-point ``tag[4].bottom_select[0]`` to ``sum_q_s1[15]``),
                                 +196.8 ps at TT, +243.7 ps at FF
Hold                             +14.1 ps at SS, +6.2 ps at TT, +0.33 ps at FF
Clock-pin slew at TT             37.6 ps on 8,958 pins
IR drop                          0.70% on VDD, 0.75% on VSS
Power at TT                      47.00 mW, 34.98 mW of it in the memories, 5.75 mW in the clock network
Cells                            69,052 synthesized, 81,393 placed with the spares, 10,741 um\ :sup:`2`
Wire length, vias                746,907 um, 879,712
Endpoints                        31,101 timed, 10,064 excepted
Equivalence                      8,970 registers' next states, 100 outputs, 1,304 memory inputs
================================ ===========================================================================

In the release clone at aea6eac, ``make signoff`` found every stage current, and its own checks passed,
but its sign-off failed after 72 minutes (make exited 2 after 82 minutes, own checks included): the timing run of the shift mode at TT had not finished after its
60-minute time-out, with the ECO trial's whole sign-off running beside it, so ``slack``, ``corners``, ``parasitics``, ``clocks``,
``electrical``, ``sdc``, ``constrained`` and ``exceptions`` failed, and ``record`` failed on seven figures that
were not measured. The sign-off then ran alone in the same clone as ``signoff run signoff/fhc_slice.toml
--release --out build/signoff/release`` and ended in SIGNOFF PASS with 29 checks, ``lock`` and ``record``
against the committed rows among them, in 42 minutes.

Own checks and records
----------------------

``make own-checks`` on the first build exited 0 in 14 minutes: 8 scan chains of 8,956 flops (704 to 1,583 a
chain), no unknown control output in 6,024 sampled cycles, latency 3.50 to 4.00 quarter cycles, utilization
55.9%, SLVT 10.8%, every spare as placed and every register within 22.84 um of a spare of each kind, clock
leaves at SS ``clk_fast`` 325.8 to 347.0, ``clk_half`` 360.6 to 396.9 and ``clk_quarter`` 355.6 to 388.4 ps with
crossings within 60.1 ps (33.0 ps at FF), and clock-tree slew at most 51.5 ps at SS, 48.3 ps at TT and 47.7 ps at
FF on 11,757 pins in both modes. ``make crossing-table`` wrote ``runs/crossing_table.rst`` (every cell
non-negative), ``make reset-phase-gl`` passed in all three phases (``runs/reset_phase_gl.rst``) and ``make
long-run`` passed (311,900 words).

The clock network takes 5.75 mW against Release 1.4's 5.29 mW, with 1,232 tree buffers against 1,142
(``runs/power_baseline.rst``). The cause was not traced here.
