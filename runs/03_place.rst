Run 03: placement of the rewritten lanes, with worst-path reporting corrected
============================================================================

``make place`` at commit 14d9728 (RTL of 6845080, ``HB1_TAPS`` 23), four threads. The lane writes of the
rotator, serial multiplier, half-band and NCO had been rewritten by constant lane, which changed no clock,
gate or memory port.

The stage summary of run 02 took the first path that ``find_timing_paths`` returned for each clock, which is
not the worst one. With ``-sort_by_slack`` the same kind of summary now reads::

    clock          setup (ps)    hold (ps)
    clk_fast           -231.6         27.4
    clk_half             65.0         40.1
    clk_quarter         244.8         40.9
    clk_apb            2631.6         40.5
    cells 69830, cell area 9359 um2, macro area 13295 um2, core 40647 um2, utilisation 55.7%

So the setup figures of run 02 (+467.3, +20.6 and +3183.8 ps) were wrong, and placed timing with ideal
clocks was not within 5% of the fast period. The five worst paths end in the 30 kHz butterfly (``tag`` to
``diff_*_s1``, -228 to -232 ps). The setup repair of the clock-tree stage (run 04) removed them: the worst
slack after the tree was -0.7 ps at the slow corner with placement parasitics. No RTL change was made for
them. Global route found no overflow, and the pin channels held 30 to 34% of their area in cells.
