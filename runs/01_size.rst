Run 01: cell count and HB1 length
=================================

The first synthesis of the whole RTL, at the slow corner with LVT and SLVT cells, gave 71,897 cells at the
planned 31 HB1 taps, well over the plan's 50,000. We then synthesized every allowed HB1 length with
``make synth FLOW_DIR=build/size/tN HB1_TAPS=N`` on the same sources (commit 2657016, whose RTL differs from
the measured tree only in the default of ``HB1_TAPS``). Figures are from ``synth_stat.rpt``; cell area
includes the eight memories (13,078 um2 by their Liberty areas).

.. list-table::
   :header-rows: 1

   * - HB1 taps
     - Cells
     - Chip area (um2)
   * - 23
     - 69,114
     - 21,653
   * - 27
     - 71,226
     - 21,883
   * - 31
     - 71,897
     - 21,989
   * - 35
     - 70,076
     - 21,866
   * - 39
     - 70,866
     - 21,989
   * - 43
     - 71,517
     - 22,108

Each four taps add about 550 to 800 cells in the half-band alone, but ABC's mapping moves the total by a
similar amount from run to run, so the counts are not monotonic. No length in the range comes near 50,000.
The two transform engines take about 25,000 cells and the output chain about 21,000, which the plan's
estimate did not foresee. We set ``HB1_TAPS`` to 23, the nearest to the plan, and did not pad or cut any
function. The core is sized from the measured area at 54% utilization.
