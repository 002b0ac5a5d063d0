Runs
====

One row for each run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with
the functional SDC, 5% derates, 10% on the memories and 3% setup uncertainty; before the clock tree they use
ideal clocks and placement parasitics. The memories have a typical timing view only, so every figure that
includes a memory path is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Worst setup slack (ps)
     - TNS (ps)
     - Worst hold slack (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `01 <01_size.rst>`_
     - 2657016
     - synthesis at six HB1 lengths
     -
     -
     -
     -
     -
     - 69,114 to 71,897
     - 8,575 to 9,030 (cells only)
   * - `02 <02_place.rst>`_
     - 2657016
     - global placement and global route
     - +20.6 (clk_half)
     - 0
     - +24.9 (clk_fast)
     - 0
     - not routed
     - 70,273
     - 9,386
