Integration notes
=================

These notes are for the chip team that places ``fhc_slice`` sixteen times in the gateway. The port timing
and behaviour are specified in ``interface.rst``.

Clocks
------

``clk_fast`` comes from the fronthaul PLL on the south edge. The block makes its own half- and
quarter-rate clocks, and the neighbours' quarter-rate clocks must come from the same PLL. Both sides find
their quarter-rate phase from the frame strobe: our quarter edges fall at E0 + 4 + 4m fast cycles, where
E0 is the edge that samples the first frame strobe after reset. The quarter-rate ports are timed against
``clk_quarter`` with budgets from the mean clock arrival at the port registers, so the neighbours' clock
must arrive within the same insertion delay (420 ps at the slow corner through our divider). ``apb_pclk``
is asynchronous to all of them.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous inputs, synchronized inside in each domain that they clear,
assertion and release. Hold ``rst_n`` low for at least 128 ``clk_fast`` cycles and ``apb_presetn`` for at
least 4 ``apb_pclk`` cycles, with the clocks running. After ``rst_n`` the block waits for a frame strobe
before its quarter-rate ports open. Send the symbol strobe of symbol 0 together with the frame strobe.

Configuration
-------------

Load the twiddle tables (``TWIDDLE30`` and ``TWIDDLE15``) and the working registers, then write
``COMMIT``. A commit made while the datapath is in reset is loaded when it leaves reset. The twiddle
memories keep their contents through both resets.

Test
----

Scan shift runs at 100 MHz on ``clk_fast`` with ``scan_mode`` and ``scan_enable`` high. There are eight
chains. Chains 0 to 6 shift on ``clk_fast`` through the bypass multiplexers, chain 7 holds the APB
registers and shifts on ``apb_pclk``, so both clocks must run in shift. Tie ``scan_mode`` and
``scan_enable`` low in functional operation, where ``scan_out`` is held at 0.

Hand-off views
--------------

The hand-off is the GDS, the final netlist, the SDC of both modes (``constraints/``), LEF, Liberty and
SPEF. The SDC is in the repository. The make rules for the other views follow the routed database and are
not written yet. The memories have a typical timing view only, and every figure that rests on them is an
estimate.
