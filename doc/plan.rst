fhc_slice plan
==============

``fhc_slice`` converts O-RAN split-7.2 downlink U-plane traffic for two 20 MHz antenna-carriers into one
30.72 Msps CPRI stream per carrier. Each carrier has a 30 kHz part of up to 38 resource blocks and a 15 kHz
part of up to 25. Sections arrive on a 64-bit AXI4-Stream port, are expanded from 9-bit block floating
point and written into frequency grids, transformed by two in-place inverse FFTs, given their cyclic
prefix and phase rotation, and, for the 15 kHz part, interpolated by four and shifted to its place in the
carrier. The combiner adds both parts and sends one 64-bit word every 9 quarter-rate cycles. The block is
flat, with one sign-off level, eight SRAM macros and about 50,000 placed cells on ASAP7. What is seen at
the ports and registers is specified in ``interface.rst``. This document describes how the block is built.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``clk_fast``
     - 904.224 ps
     - port, south edge
     - both engines, all eight memories, frame strobe, divider
   * - ``clk_half``
     - 1808.448 ps
     - divide-by-2
     - drains, rotators, CORDIC, HB1, HB2, NCO, combiner sum
   * - ``clk_quarter``
     - 3616.896 ps
     - divide-by-4
     - parser, expansion, fill, timer, egress register, datapath copy of the configuration
   * - ``clk_apb``
     - 10 ns
     - port ``apb_pclk``
     - APB registers

The divider is two flip-flops on ``clk_fast``, each followed by a clock multiplexer that selects
``clk_fast`` in scan shift. The SDC defines ``clk_half`` and ``clk_quarter`` as generated clocks on the
multiplexer outputs. Since every quarter-rate edge is also a half-rate and a fast edge, all crossings
among the three are synchronous and are timed in one period of the faster clock, with no multicycle and no
false path. A divided register that drives a memory pin repeats its access two or four times at the fast
clock, which is harmless, and read data is captured at the divided edge that ends the access.

The divider keeps counting early in a reset, because the divided registers take their synchronous reset at
their own edges. Once both divided domains have taken it (16 fast cycles of fast reset), the half and then
the quarter divider stop high, and a half-domain flag holds the quarter reset until the release. A
four-state simulation from power-up therefore sees the ports close at the quarter edge of the stop. The
divider is loaded as the fast-domain reset is released, so the divided clocks start from the same state in
every reset. Each divider register drives only its multiplexer, and inverted copies of its state feed the
logic that follows the divided edges, so that the clock nets stay short. The first frame strobe after
reset aligns it by stretching one divided cycle by up to three fast periods, so that the quarter-rate
phase is fixed relative to the strobe. The half and quarter domains stay in reset until the alignment and
leave it at a fixed edge, which is what makes the egress strobe land on the same fast edge whatever the
phase of the reset release.

Both resets are taken synchronously, assertion included. An asynchronous assertion would change
``s_axis_tready`` and ``egress_strobe`` between edges, inside the setup window of neighbours that keep
running on the same PLL. With a synchronous assertion the ports close at a quarter edge and the reset
reaches every register through timed paths.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ingress_parser``
     - quarter
     - eCPRI and O-RAN header checks, eAxC lookup, PRB realignment, receive window, drop counters
   * - ``bfp_expand``
     - quarter
     - 9-bit mantissa and exponent to 16-bit I and Q
   * - ``grid_fill`` (x2)
     - quarter
     - buffer clear, PRB routing by symbol, word merge by read-modify-write
   * - ``grid_bank`` (x2)
     - fast pins
     - three grid memories, role rotation, pin multiplexers, read capture registers
   * - ``ifft_engine`` (x2)
     - fast
     - in-place radix-2 DIF inverse FFT, 1024 or 512 points, twiddle memory and its APB port
   * - ``drain`` (x2)
     - half
     - bit-reversed read with the cyclic prefix first, both antenna-carriers per sample
   * - ``phase_rotator`` (x2), ``cordic``
     - half
     - per-symbol phasor from an accumulated phase, one shared iterative CORDIC
   * - ``halfband`` HB1, HB2
     - half
     - 7.68 to 15.36 and 15.36 to 30.72 Msps, one constant multiplier per unique coefficient
   * - ``nco_mixer``
     - half
     - shift by whole 15 kHz subcarriers, 11-bit phase, quarter-wave sine table
   * - ``combiner``
     - half, quarter
     - sum, rounding to 15 bits, marks, egress word every 9 quarter cycles
   * - ``symbol_timer``
     - quarter
     - symbol count from the frame strobe, all symbol events, strobe comparison
   * - ``clock_reset``
     - fast
     - divider, alignment, bypass multiplexers, reset synchronizers, frame strobe check
   * - ``apb_regs``, ``datapath_regs``
     - APB, quarter
     - registers, committed set, commit and counter handshakes, twiddle requests

Symbol schedule
~~~~~~~~~~~~~~~

Each part rotates three grid buffers through fill, transform and drain. All events are counted by the
symbol timer from the frame strobe, in quarter cycles from the symbol instant T\ :sub:`k`:

.. list-table::
   :header-rows: 1

   * - Event
     - 30 kHz symbol k
     - 15 kHz symbol m
   * - buffer opens for the symbol (drain start of two symbols earlier)
     - T\ :sub:`k-2` + 572
     - T\ :sub:`2m-4` + 576 - L15
   * - transform start, fill closes
     - T\ :sub:`k` + 572 - 3000
     - T\ :sub:`2m` + 576 - L15 - 3000
   * - drain start, first memory read
     - T\ :sub:`k` + 572
     - T\ :sub:`2m` + 576 - L15
   * - first sample at the port
     - T\ :sub:`k` + 576
     - T\ :sub:`2m` + 576

L15 is the 15 kHz latency from the first memory read to the port, 9 ``HB1_TAPS`` + 60 quarter cycles
(``drain15_lead`` in ``rtl/fhc_pkg.sv``), so 267 quarter cycles with the default 23 taps. The egress delay
of 576 quarter cycles (64 words) is longer than L15, so both drains
start after their symbol instant and both parts' first samples leave on the same word. The 1024-point pair
takes 10,240 fast cycles (2,560 quarter cycles), which leaves 440 quarter cycles before the drain start.
The 512-point pair takes 9,216 fast cycles. A buffer fills for almost two symbol periods, so two buffers of
a part can be open at once and the fill routes each section by its symbol number.

The parser judges each section, and each PRB, against the window as it stood at the quarter edge that
accepted its last byte. Each buffered beat keeps one bit per part telling whether two symbols were open at
that edge, so a beat parsed a few cycles later is still judged at its own edge. PRBs accepted before the
transform start may still be on their way to the memory when it comes, so the bank hands the buffer to the
engine only when none is left. The wait is at most 12 quarter cycles, against the 440 above: the PRB in the
output register and at most one more ending in the two buffered beats (four words, where a PRB takes seven),
each of up to six accesses at 15 kHz and three at 30 kHz. Buffer clears follow drain starts and end long
before any transform start, so nothing else holds the fill then.

Transform engines
~~~~~~~~~~~~~~~~~

Both engines run the same 8-cycle group: read word A, read word B, compute the butterflies, write A' and
B'. The 1024-point engine does eight butterflies per group (one per cycle), the 512-point engine four (one
every second cycle), so each memory is busy for half of the cycles. Stages alternate between the antenna
carriers, which puts about 512 cycles between a stage's last write and the next stage's first read of the
same words, and the pipeline never stalls. The twiddle memory holds exp(+j2πk/1024) for k = 0 to 255, and
the engine gets k = 256 to 511 by multiplying with j.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``grid30_0`` to ``grid30_2``
     - fakeram7_256x256
     - 33.25 x 84.0
     - AC0 bins 0 to 1023 in words 0 to 127, AC1 in 128 to 255, 8 bins of {Q, I}
   * - ``grid15_0`` to ``grid15_2``
     - fakeram_256x128
     - 16.72 x 84.0
     - the same with 512 bins and 4 bins a word
   * - ``twiddle30``
     - fakeram7_256x32
     - 8.36 x 42.0
     - exp(+j2πk/1024), k = 0 to 255
   * - ``twiddle15``
     - fakeram7_256x32
     - 8.36 x 42.0
     - exp(+j2πk/512), k = 0 to 255

The macros have no write mask and drive X on ``rd_out`` in a cycle with ``ce_in`` low. Every memory is
clocked by ``clk_fast`` through its own clock gate, enabled while its role has an access pending, with the
enable launched from a fast register. The macros have a typical timing view only, so the constraints
derate them by 10%.

Floorplan
---------

The macro area is 3 x 2,793 + 3 x 1,404 + 2 x 351 = 13,295 um\ :sup:`2`. The first estimate of about
6,500 um\ :sup:`2` of standard cells gave a core of 271 x 136 um. The first synthesis of the whole design
measured 8,582 um\ :sup:`2` (``runs/01_size.rst``), so at 54% utilization the core needs 40,500
um\ :sup:`2`, and the floorplan script makes it 285.1 x 142.6 um from the synthesis area. The figure is
fixed at RTL freeze.

.. code-block:: text

    north: APB pins (centre), frame_strobe and symbol_strobe above the clock channel
   +--------+-----------------------------------+----+--------------------------------+--------+
   |        |  fill15, ifft512, HB1, HB2, NCO   |APB |  fill30, ifft1024, drain30,    | comb-  |
   | ingress|  drain15, rot15                   |    |  rot30                         | iner,  |
   | (west  +--+----+--+--+----+--+----------+-+----+--+----+---+---+----+--+------+ egress |
   |  pins) |15|ch  |15|15|ch  |tw|  clock   |30    |ch  |30    |30    |ch  |tw|    | (east  |
   |        |_0|    |_1|_2|    |15|  channel |_0    |    |_1    |_2    |    |30|    |  pins) |
   |        |MY|    |R0|MY|    |R0|  divider |MY    |    |R0    |MY    |    |R0|    |        |
   +--------+--+----+--+--+----+--+----^-----+------+----+------+------+----+--+----+--------+
    south:                     clk_fast, rst_n, scan

All eight macros sit in one row on the south edge, because the fast clock enters there and both engines
belong next to their memories. The fakeram pins are all on one side edge on M4, so the macros are paired
with their pin edges facing a channel (the west one mirrored, MY, the east one R0), and back-to-back
edges are 2 um apart. The channels are 12 um wide, except the one between ``grid30_0`` and ``grid30_1``,
whose two 256-bit memories put about 1,060 pins on its edges. At 12 um its mouth overflowed at global route
in run 05 and its pin edge kept the last routing violations, so it is 20 um wide. The row is 84.5 um for
the 15 kHz group, 16 um for the clock channel and 142.1 um for the 30 kHz group, 242.6 um in all, which
leaves about 21 um on each side of the 285 um core for the ingress and combiner columns. The macros are 84 um tall, so the north band is about 58 um deep and holds the engines, drains,
rotators, interpolators, the APB block and the ``rd_out`` capture registers.

The 30 kHz group lies east, nearest the combiner, because its drain must reach the egress port in four
quarter cycles. The 15 kHz group lies west, and its longer path through the interpolators runs east along
the north band with no latency limit. The clock channel carries ``clk_fast`` from its south pin to the
divider at the channel's top, near the centre of the fast and divided sinks. Only pin multiplexers and
hold cells sit in the pin channels. Buses to the engines route over the macros on M5 to M7, since the
macros block only M1 to M4. If the pin channels need more room, the core grows, not the macro row's share
of it.

Clock trees and budgets
-----------------------

The limits are fast insertion at most 350 ps, half and quarter at most 420 ps through the divider, and at
most 80 ps of skew within each domain and between the launch and capture registers of every crossing
among the three. The divider and its bypass multiplexer add about 100 ps at the slow corner, so the
divider's clock pin is taken straight off the root buffer and the divided trees below the multiplexers are
built shorter than the fast tree: fast leaves at 320 to 350 ps and divided leaves at 350 to 400 ps, each
tree spread under 25 ps, which keeps every crossing pair within about 60 ps. The SRAM clock pins hang on
the register tree.

With 3% uncertainty (27.1 ps) and 5% derate a fast stage has about 700 ps of slow-corner logic. A
divided-to-fast path into a memory pin loses the tree offset (up to about 100 ps with derates) and 55 ps of
derated macro setup, which leaves about 600 ps for the multiplexer and the wire. Fast-to-divided paths need
hold padding of at least the derated offset plus 8 ps, which the 218 ps clock-to-output of the memory
covers on the ``rd_out`` paths. The fakeram inputs need about 50 ps of hold at every corner, so each
engine-driven pin gets hold cells after its multiplexer.

The 30 kHz latency bound of 4 quarter cycles (8 half cycles) is split as 3 half cycles from the first
memory read to the drain's output register, and 5 for rotation, combination and the egress register.

Designed clock distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow builds the three fronthaul clocks as a distribution whose upper levels are placed by
``flow/cts_designed.tcl`` (``CLOCK_TREE=designed``, the default since Release 1.2). ``make CLOCK_TREE=builder``
builds the tree of Releases 1.0 and 1.1 instead, grown by the builder from the root. The builder's trees reach from a few buffers in the middle of
the block to loads in every pin channel, so one of their nets spans most of the block (303 um of routed wire on
``clknet_1_1_0_clk_fast_regs`` in run 10) and gated branches are balanced against free ones only coarsely. The
designed tree has the same number of cells from the source to every register of a clock.

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk_fast``
     - ``clk_half``, ``clk_quarter``
     - Cell
   * - Trunk
     - port buffer at the south pin, 82 um up the clock channel to the root beside the divider
     - bypass multiplexer and a buffer beside it
     - BUFx24 at the pin, BUFx12f
   * - Top tree
     - 4 levels from a node beside the root, a repeater on each wire of a node whose longer wire exceeds 60 um
     - 4 levels from a node beside the multiplexer's buffer, repeaters as for ``clk_fast``
     - BUFx24 at the first level, BUFx16f, fixed
   * - Taps
     - 16
     - 16
     - BUFx16f, fixed
   * - Gate level
     - clock gates
     - clock gates and free-branch buffers
     - ICG, BUFx12f
   * - Leaf level
     - at most 24 registers within 40 um
     - at most 24 registers within 40 um
     - BUFx12f

The tap level holds every clock gate of the clock and one free-branch buffer for up to four leaf buffers of
ungated registers, so a free register passes the same number of cells as a gated one and is never padded to
match it. A gate whose only load is a memory moves beside the memory's clock pin, which takes 25 fF, and drives
it through a BUFx16f. The tap-level loads are grouped by k-means into the taps, each tap at its group's centre.
The top tree halves the taps along the wider side of their spread until one is left, and each node below the top
sits midway between the centres of its two halves, so its two wires have the same length. The top node stands
beside the clock's source (the trunk's root for ``clk_fast``, the buffer after the multiplexer for the divided
clocks): in runs 11 to 13 it stood midway between its halves, and an unbuffered wire of 63 to 74 um ran to it from
a BUFx12f at the source. Its two wires are then of unequal length, and the early half's taps take delay. A
point that falls on a macro moves to the nearest free side. Paths from the top node to the taps differ by up to about 75 um within a clock
(167 to 219 um for ``clk_fast`` in run 11's tree stage, ``build/flow/cts/plan.rpt``), since the taps follow the
loads and not a regular grid. The difference is taken up by delay buffers in front of the early taps. Where
either wire of a node is longer than 60 um, both of its wires get a BUFx16f at their middle, so the node's two
halves keep the same number of cells. Run 13 had no repeaters, and the far end of its first ``clk_fast`` level
(74 and 71 um to its halves, routed as 172 um) read 67.3 ps at SS. A repeater costs about 15 ps at SS: a trial
with repeaters from 40 um put 12 on the divided trees' paths and their leaves 25 to 40 ps later at the tree
stage, past their windows, and one from 60 um with the top node midway still put ``clk_half`` 11 to 17 ps later
than run 13.

A wire can still route much longer than planned: in run 13 a quarter-rate level-2 net with 83 um of planned
wire routed as 150 um and read 62.7 ps at its far end, and a larger driver took it only to 61.6 ps, since the
wire's own delay sets it. The ``clock_repair`` stage therefore reads every clock pin on the routed database
with extracted parasitics at SS and puts a BUFx16f halfway from the driver to each pin over 55 ps, then routes
the changed nets again, before the balance. The stage does not read its own result: tried on run 13's routed
database, it put three repeaters on the two nets over 55 ps, and after the new route the first ``clk_fast``
level's net ran 230 um (172 before) through the band north of the macro row and read 118.6 ps and 104.4 ps at
its two pins. The final database's clock-slew check is what judges it.

Trunk, top tree and tap inputs route on M5 to M7 (``set_routing_layers -clock``, which binds nets that drive no
clock pin) at twice the minimum spacing. The kit's width tables allow only 0.024 and 0.12 um on M5 and 0.032 and
0.16 um on M6 and M7, so the rule keeps the minimum width. M8 and M9 carry power only. The builder builds only the
APB tree, because it puts two buffer levels below every net that it is given, even one with nine registers. A
BUFx24 at the ``apb_pclk`` pin drives the wire to the APB tree's root.

The budget at SS with the derates off, as ``make check-clock-tree-slow`` reads it on the routed database, is
about 65 ps to the root output, 22 ps for each delay buffer, top level and tap, 26 ps for a gate and 20 ps for a
leaf. The divider and its multiplexer add about 90 ps after the root. The fast tree therefore needs one or two
delay buffers at its top to reach 320 to 350 ps, and the divided trees land at 350 to 400 ps with none or one.
The tree stage's estimates put the leaves 20 to 40 ps later than extraction does (``runs/11_clock_nets.rst``).
After the tree is built the flow brings each clock's latest local tree to within 5 ps of the end of its window
with delay at the top. Each clock then gets a goal 8 ps under its latest local tree and at least 14 ps into its
window. A tap whose latest local tree is more than 10 ps under the goal gets a delay buffer in front of it, then
each local tree the same, and gates and free-branch buffers within reach of the goal step by one size, in
rounds with legalization between them. On the routed database, ``clock_balance`` reads the leaves with
extracted parasitics before the ECO, gives the early taps delay as above, and then takes each local tree whose
leaves lie outside a range 4 ps inside the start and 8 ps inside the end of its window, tries each move on it (a
delay buffer in front in one of four sizes, a size step of the delay buffer already there or its removal, a size
step of the gate or free-branch buffer), reads its leaves after each and keeps the move that brings them nearest
the range, in four rounds. The range allows for the new route of the changed nets, which moved run 13's leaves by
-5.3 to +8.8 ps. Where setup still misses after the ECO's own sizing, the ECO steps the
launch register's gate or delay buffer one size up and the capture register's one size down, a few ps each,
and keeps a step only if the worst slack rises.

Power grid
----------

M1 and M2 carry the follow-pin rails, M5 and M6 the straps over the rows, M7 straps across them, and an M8
and M9 mesh carries the block's supply pins on M9. The macros join the grid from their M4 rails to the M5
straps. The static drop budget is 3% of the supply per rail, with 6 mW for each 256x256 macro, 3.5 mW for
each 256x128 and 1.5 mW for each 256x32, 31.5 mW for the macros in all.

Scan
----

Every functional register uses its reset synchronously, so all of them become SDFH scan flops after the
floorplan. Eight chains are stitched by location after global placement: seven over the fast, half and
quarter registers, each kept within one clock tree or joined through a lockup latch, and one over the APB
registers. No chain ends on a synchronizer's first stage. In shift mode ``scan_mode`` and ``scan_enable``
are 1, the bypass multiplexers give every register ``clk_fast``, and each clock gate's test enable holds it
open. Synthesis ties the test enable of the gates that it makes low, so the scan stage connects the test pin of
every clock gate, as the Liberty views name the gates and their test pins, to ``scan_enable``, and the own scan
check fails on a gate whose ``SE`` does not come from ``scan_enable``. In functional mode ``scan_out`` is held at
0 by ``scan_mode``.

Spare cells
-----------

Once the masks are made, a functional fix must be made in the metal layers alone, so the block carries islands of
unused cells placed with its logic. Their mix follows the final netlist of Release 1.2 (``runs/spare_mix.rst``):
scan flops are 11% of its cells, and NOR2, XOR2, AND2 and NAND2 are the commonest two-input gates. Every island
holds the same 17 cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use
   * - ``sdfh``
     - SDFHx1_ASAP7_75t_L
     - 2
     - a register that can later join a scan chain, the design's own register
   * - ``dffhqn``
     - DFFHQNx1_ASAP7_75t_L
     - 1
     - a register of the divider's kind
   * - ``icg``
     - ICGx2_ASAP7_75t_SL
     - 1
     - a clock gate of the design's family
   * - ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``
     - NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2 (LVT)
     - 1 each
     - two-input logic
   * - ``ao21``, ``aoi21``, ``oai21``
     - AO21x1, AOI21x1, OAI21x1 (LVT)
     - 1 each
     - complex gates, AO21 being the commonest cell of the netlist
   * - ``inv``
     - INVx2_ASAP7_75t_L
     - 2
     - inversion, or a pair that re-drives a net
   * - ``buf``
     - BUFx6f_ASAP7_75t_L
     - 1
     - a driver for a long ECO net
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1 (LVT)
     - 1 each
     - constants, the TIELO also ties the island's inputs

Only the clock gate is SLVT, as every clock gate of the design is. The 78 ICGx2 add 0.1 points to the SLVT share.

An island takes 2.48 um\ :sup:`2`. ``flow/spares.tcl`` puts 78 of them on a grid over the standard-cell rows:
16 columns by 3 rows in the north band (17.8 by 19.2 um apart), and 5 islands 16.8 um apart up each of the ingress
and combiner columns and the four pin channels. The clock channel carries the ``clk_fast`` trunk and had none
until Release 2.0, and the island of the band's lowest row over the channel stands 6 um further north, clear of
the root and the divider at the channel's top. From Release 2.1 three more islands (``i78`` to ``i80``) stand on
the channel's axis at a quarter, a half and three quarters of the macros' height, since the gated placement of
build 20e put 15 registers into the channel up to 33 um from the nearest island; the trunk runs there on the
upper layers only. On that build's placed database they bring the farthest register to 21.6 um from a spare of
each kind (38.1 um without them). No island point lies inside a macro halo. The tree stage places its top tree and
tap buffers 1 um clear of every island, as it keeps them clear of the macros. The spares take 193.3 um\ :sup:`2`,
2.05% of the 9,412 um\ :sup:`2` of placed functional cells. The specification's 54% utilization is judged on the
functional cells: ``make check-utilisation`` reads the spare database and gives 55.86% without the spares and
56.34% with them.

Every functional register (and every clock gate) must have a spare of each kind within 25 um, Manhattan
distance from cell origin to cell origin. At the spare stage the farthest is 22.5 um (a scan flop from
``u_apb_regs/request_wdata[23]``), and every other kind is within 22.3 um
(``build/flow/spares/summary.rpt``). On run 16's final database ``make check-spares`` reads the same figures
over 9,101 registers and clock gates, the tree's split gates included, with every spare where the stage put it.

The spares are created after the scan stitch, so neither the scan swap nor the stitch sees them, and before the
tree stage. The functional cells are held while the spares are legalized among them, so no functional cell
moves, and every spare is then FIRM. Each island has one tie net, ``spare_<island>_tie0``, driven by its TIELO,
and every spare input is on it (a register's data, scan and clock pins, a clock gate's enables and clock, every
gate input). No output is connected. There is no reset pin to hold inactive, since the scan flops have none.
The gates, clock gate, tie cells and tie nets are ``dont_touch``, so no repair, sizing or buffering stage can
change them. The spare registers are not, because a ``dont_touch`` register stops the tree builder (ODB-0370),
which still builds the APB tree. Their FIRM status and the spare check hold them. The tree stage's gate split,
the balance's local roots, the constraint check (the spare registers' clock pins are unclocked) and the scan
check leave out ``spare_*`` by name and print how many they left out.

Names give the island and the kind: ``spare_i07_inv_1`` is the second inverter of island ``i07``, and
``spare_i07_tie0`` is that island's tie net. ``build/flow/spares/islands.rpt`` lists every island's region and
point.

A functional fix after the masks is made by ``make eco-metal`` from a committed change list
(``tests/cases/eco/``): connect and disconnect lines for pins of spares and existing cells, and new nets. The
stage checks the whole list first and stops on any line that would move, resize or replace a cell. It clears
``dont_touch`` only on the spares and tie nets that the list names, makes the edits inside an incremental global
route, destroys and routes again only the touched nets with the fill in place, and writes its database, DEF and
netlist into a folder of its own before a separate extraction. The router may move neighbouring wires, clock
wires among them, so the stage reads the clock windows and the clock slew again. Sign-off's ``frozen`` check
with ``keep = ["base_layers"]`` against the base (``signoff/fhc_slice_eco.toml``) proves that no cell or fill
moved, and ``equiv`` proves the function.

Release 1.4 on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 added ``STATUS.SATURATED`` (``doc/interface.rst``) to Release 1.3's layout in metal alone. Its RTL,
model and bench were a patch that make applied to a copy of the sources, so the checkout kept Release 1.3's
sources, and the change list played that patch's logic on 19 spares of three islands. The release commit bff5261
still builds it with ``make signoff``. The bit was written in the form that the spares build: a flag register
beside ``combined`` and one beside ``combined_ac0`` in the half domain, the sticky register in the quarter domain
with its reset as a term of its D input, since no spare register has a reset pin, and a fifth bit of the APB
status synchronizer. Both spare register kinds have only an inverted output, so every register drove a spare
inverter whose output carried the RTL name, and gate nets took an ``eco_`` prefix.

.. list-table::
   :header-rows: 1

   * - Island
     - Clock leaf
     - Cells
     - Builds
   * - ``i77`` (274.9, 77.8)
     - ``clknet_clkleaf_clk_half_215``
     - ``dffhqn_0``, ``sdfh_0``, NOR2, AND2, NAND2, two inverters
     - ``u_combiner.sat_combined`` from the clamp terms of both halves of ``combined``, and ``sat_ac0``
   * - ``i11`` (204.4, 96.7)
     - ``clknet_clkleaf_clk_quarter_190``
     - ``dffhqn_0``, NOR2, OR2, AOI21, an inverter
     - ``u_combiner.saturated``, set on ``word_load`` by either flag, cleared by ``rst_quarter``
   * - ``i22`` (116.5, 115.8)
     - ``clknet_leaf_16_apb_pclk``
     - ``sdfh_0``, ``sdfh_1``, NAND2, NOR2, OR2, two inverters
     - ``u_apb_regs.u_status_sync`` bit 4 (both stages) and ``STATUS`` bit 5 into ``apb_prdata[5]``

The leaf of each domain was chosen near its island for its margin to the end of its window at SS and its hold
slack at FF, not for its distance alone (``scripts/leaf_margins.py``). The five ECO registers were on no scan
chain.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the second layout revision. ``STATUS.SATURATED`` is folded into ``rtl/``, ``model/``, ``tb/`` and
``tests/`` from Release 1.4's patch, and the layout is built again from the RTL with Release 1.3's flow, so every
layer changes. The footprint is kept. The floorplan stage sizes the core from the synthesized area and rounds its
height to the 2.16 um step, and the new RTL's 40,530 um\ :sup:`2` of core area rounds to the same 142.56 um as
Release 1.3's 40,505 um\ :sup:`2`, so the die stays 289.44 x 146.88 um with every pin in its place and nothing is
pinned by hand. The power grid, the 78 spare islands and the designed clock distribution follow the plan as
before. The five registers of the bit are ordinary scan flops on the chains.

The worst setup path of Releases 1.3 and 1.4 (+1.8 ps) ran from the 1024-point transform's
``tag[4].bottom_select[0]`` through a fan-out tree of four buffers and the bottom-word multiplexer into the
``MAJx2`` carry chain of the butterfly's difference. That one register drives 513 leaf pins in ``synth.v``. The
1024-point transform now has four copies of the select, one for each byte of the bottom word, each its own
``always_ff`` with a ``keep`` attribute, because synthesis merges equal registers and a ``keep`` on the signal alone
left one copy. ``synth.v`` holds the 16 copy registers, and bit 0 of each drives 128 or 129 leaf pins.

The 512-point transform has the same structure at a quarter of the fan-out (257 leaf pins), and at the tree
stage its path was the worst of run 16 (-19.8 ps) and of the new builds. Copies there too took the tree stage to
-3.5 ps, but the mapping of the adders changed throughout the design and placement put 9,583 um\ :sup:`2` of
functional cells in the core, 56.3% against the utilization check's bound of 56%. The copies stand in the
1024-point transform alone, which placed 9,421 um\ :sup:`2` (55.89%, against 9,418 um\ :sup:`2` for the fold
alone and 9,412 um\ :sup:`2` for Release 1.3).

Flow
----

The flow is our own Yosys and OpenROAD Tcl, one script per stage, each saving a database, driven by make:
synthesis at the slow corner, floorplan, power grid, scan swap, placement with scan stitching, spare cells, clock tree,
global route, detailed route, clock repair and balance, ECO, a last threshold-voltage swap, and finishing. LVT is
the primary threshold voltage and SLVT is used only where timing needs it (at most 28% of cells).

The ECO stage times its hold buffers and sizing before they are legalized and routed, and the incremental route has
taken 8 to 10 ps from the worst path in runs 16 and 18. The stage after it (``flow/vt_swap.tcl``) reads the routed
database with extracted parasitics and gives each LVT gate on a path short of 10 ps at SS its SLVT twin. A twin has
the same footprint, pins and place, so no wire moves and the parasitics stay valid. Registers and clock gates keep
their masters, since a faster register would shorten scan shift paths.

Until Release 2.0 the stage loaded both corners in one session. There each divided clock took the slow corner's
latency up to its divider at the fast corner as well, and on run 18's ECO database the stage read -10.8 ps where the
final timing, one corner a session as sign-off reads it, had read -1.6 ps. Its slack bound was also in the wrong
unit, so it swapped only paths below 0 ps. From Release 2.1 it times setup with the slow corner alone and hold at
the fast corner in two sessions of their own, one for each mode (``flow/vt_hold.tcl``), on the database that each
round saves; a round that takes hold below its start is taken back.

After the setup swaps the stage gives SLVT data gates their LVT twins back, for power. A gate is a candidate when
its worst setup slack at SS is finite and above 25 ps, in rounds from 400 ps down to 25 ps, and every endpoint keeps
10 ps or its own slack after the swaps. Cells found by query are left out: every cell with a clock on one of its
pins (the trees, the gates, the clock multiplexers, registers and memories), the fan-in of the divided clocks'
sources, and the Liberty views' clock gates. An unconstrained cell has no finite slack and is never swapped. On run
19's ECO database this gave 6,832 gates back to LVT (SLVT cells 8,827 to 1,995) with setup +5.6 ps at SS and hold
unchanged in both modes, about 0.10 mW at TT by the flow's own parasitics and sign-off's activity.
