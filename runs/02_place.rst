Run 02: first placement of the full design
==========================================

``make place`` at commit 2657016 (``HB1_TAPS`` 23), four threads, 6 min 52 s from the floorplan. The
floorplan script sized the core from the synthesis area: 8,582 um2 of cells and 13,295 um2 of memories at
54% gave a core of 285.1 x 142.6 um (die 289.4 x 146.9 um), with the memory row 234.6 um long.

Lines from ``build/flow/place.log``::

    clock          setup (ps)    hold (ps)
    clk_fast            467.3         24.9
    clk_half             20.6         40.3
    clk_quarter        3183.8         40.9
    clk_apb            9522.9         40.8
    cells 70273, cell area 9386 um2, macro area 13295 um2, core 40647 um2, utilisation 55.8%
    channel grid15_0 | grid15_1: 12.0 um wide, cell density 33.5%
    channel grid15_2 | twiddle15: 12.0 um wide, cell density 32.9%
    channel twiddle15 | grid30_0: 16.0 um wide, cell density 2.0%
    channel grid30_0 | grid30_1: 12.0 um wide, cell density 30.5%
    channel grid30_2 | twiddle30: 12.0 um wide, cell density 31.2%
    global route: 0 overflowing gcells in all

Every clock meets setup with ideal clocks, so no RTL change was needed for placed timing at this stage.
The half-rate clock has the least margin (20.6 ps), on the output chain. The pin channels hold about a
third of their area in cells, and global routing used 23.9% of the resources with no overflow anywhere,
so R7 of the design review holds at placement. SLVT cells are 6,656 of 70,273 (9.5%).

``make flow-checks`` passed (shift constraints clean, floorplan check: utilisation 53.8% at the floorplan,
orientations MY/R0 as planned, eight chains of 1,568, 1,568, 989, 990, 990, 1,057, 1,057 and 702 flops).
After this run the functional SDC was changed to treat both resets as asynchronous inputs, and
``signoff run --early`` on this database then passed lock, placement taps, constrained, sdc and
exceptions. Not yet run: clock tree, routing, hold repair and any check that needs them.

Correction: the setup figures above are wrong. The summary took the first path that the timer returned for
each clock rather than the worst. Run 03 reports the worst path by slack, -231.6 ps on ``clk_fast`` for the
same kind of placement, so the statement that every clock meets setup with ideal clocks does not hold.
