Interface specification
=======================

``fhc_slice`` takes O-RAN split-7.2 U-plane packets for two antenna-carriers (AC0 and AC1) on a 64-bit
AXI4-Stream port, and emits one 64-bit CPRI word every 9 quarter-rate cycles that carries one time-domain
sample of each antenna-carrier. Each carrier holds a 30 kHz part (up to 38 resource blocks, 1024-point
transform) and a 15 kHz part (up to 25 resource blocks, 512-point transform, two half-band interpolators
and an NCO shift). This document specifies what is seen at the ports and registers. Every number that a
testbench or the reference model needs is given here once.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain of
   * - ``clk_fast``
     - port ``clk_fast``
     - 904.224 ps (1105.92 MHz)
     - transforms, all memories, ``frame_strobe``
   * - ``clk_half``
     - ``clk_fast`` divided by 2
     - 1808.448 ps
     - drains, rotators, interpolators, NCO, combiner
   * - ``clk_quarter``
     - ``clk_fast`` divided by 4
     - 3616.896 ps
     - ``s_axis_*``, ``egress_*``, ``symbol_strobe``
   * - ``clk_apb``
     - port ``apb_pclk``
     - 10 ns
     - APB, asynchronous to the others

Every rising edge of ``clk_quarter`` falls on a rising edge of ``clk_half`` and of ``clk_fast``. The
neighbours' quarter-rate clocks come from the same PLL, and both sides find their quarter-rate phase from
the frame strobe as described below.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_fast``
     - in
     - 1
     -
     - fast clock; the test clock in scan shift
   * - ``rst_n``
     - in
     - 1
     -
     - datapath reset, active low, asynchronous (synchronized inside)
   * - ``frame_strobe``
     - in
     - 1
     - ``clk_fast``
     - one-cycle pulse at the start of each 10 ms radio frame
   * - ``symbol_strobe``
     - in
     - 1
     - ``clk_quarter``
     - one-cycle pulse at the start of each 30 kHz symbol
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_quarter``
     - ingress data, byte *i* of a beat in bits 8i+7 to 8i
   * - ``s_axis_tkeep``
     - in
     - 8
     - ``clk_quarter``
     - valid bytes of the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_quarter``
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_quarter``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_quarter``
     - beat accepted at an edge where ``tvalid`` and ``tready`` are both 1
   * - ``egress_data``
     - out
     - 64
     - ``clk_quarter``
     - CPRI sample word, held between strobes
   * - ``egress_strobe``
     - out
     - 1
     - ``clk_quarter``
     - one-cycle pulse with each new word
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock
   * - ``apb_presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous (synchronized inside)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_pclk``
     - transfer end and error
   * - ``scan_mode``, ``scan_enable``
     - in
     - 1 each
     -
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk_fast``
     - scan chain inputs (shift mode)
   * - ``scan_out``
     - out
     - 8
     - ``clk_fast``
     - scan chain outputs, 0 while ``scan_mode`` is 0

Every output is driven straight from a register. In scan shift (``scan_mode`` and ``scan_enable`` both 1)
all fast, half and quarter registers are clocked by ``clk_fast`` at 100 MHz and ``apb_pclk`` also runs at
100 MHz.

Frame alignment
---------------

We number the rising edges of ``clk_fast``. E0 is the first edge, from the eighth after the first edge that
samples ``rst_n`` high, at which ``frame_strobe`` is sampled 1. A strobe before it is ignored. The divided clocks are stretched once, by up to three fast cycles
and never shortened, so that the quarter-rate rising edges then fall at

    Q\ :sub:`m` = E0 + 4 + 4m   (m = 0, 1, 2, ...)

and half-rate rising edges on every second fast edge that includes each Q\ :sub:`m`. Q\ :sub:`0` is the
first quarter edge of radio frame 0 and the instant of its symbol 0. Later frame strobes are expected at
E0 + 11,059,200 j. A strobe at any other edge, or a missing one, sets ``STATUS.FRAME_ERR`` and changes
nothing else.

The half and quarter domains stay in reset until the alignment. Their registers first leave their reset
values at Q\ :sub:`2`. ``s_axis_tready`` and ``egress_strobe`` are sampled 0 at every quarter edge up to
and including Q\ :sub:`2`, and ``s_axis_tready`` is sampled 1 at Q\ :sub:`3`. In other words the first
beat can be accepted at edge Q\ :sub:`3`, and ``s_axis_tready`` rises in the quarter cycle that starts at
Q\ :sub:`2`.

Symbol timing
-------------

A 30 kHz symbol is 1096 samples (1112 for the first symbol of each half-subframe) at 30.72 Msps, which is
9864 or 10008 quarter cycles. A half-subframe is 14 symbols, a subframe 28 and a frame 280. Symbol k of the
frame (k = 0 to 279) is long when k mod 14 = 0. Its instant is

    T\ :sub:`k` = Q\ :sub:`n(k)`,   n(k) = sum of the lengths of symbols 0 to k-1,

so T\ :sub:`0` = Q\ :sub:`0`. A 15 kHz symbol m (m = 0 to 139) spans 30 kHz symbols 2m and 2m+1, starts at
T\ :sub:`2m`, and is long when m mod 7 = 0.

The slice counts symbols from the frame strobe alone. ``symbol_strobe`` is only compared with the count: it
is expected at every T\ :sub:`k`, including T\ :sub:`0` (a strobe sent with the frame strobe). From
Q\ :sub:`2` on, a strobe sampled at a quarter edge that is no T\ :sub:`k`, or a T\ :sub:`k` without one, sets
``STATUS.SYMBOL_ERR``. Output timing never depends on the symbol strobe.

Ingress
-------

Packet format
~~~~~~~~~~~~~

A packet is one eCPRI message, byte 0 first, without the Ethernet header. Every beat but the last has all
eight ``tkeep`` bits set. The last beat has ``tkeep`` bits 0 to n-1 set (n = 1 to 8). Multi-byte fields are
big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Required value
   * - 0
     - eCPRI revision (bits 7 to 4), reserved (3 to 1), concatenation C (0)
     - 0x10
   * - 1
     - eCPRI message type
     - 0x00 (IQ data)
   * - 2, 3
     - eCPRI payload size: bytes from byte 4 to the end of the packet
     - total length minus 4
   * - 4, 5
     - ecpriPcid, the eAxC identifier
     - an enabled ``EAXC`` entry
   * - 6, 7
     - ecpriSeqid
     - any (not checked)
   * - 8
     - dataDirection (bit 7), payloadVersion (6 to 4), filterIndex (3 to 0)
     - 0x90
   * - 9
     - frameId
     - any (not checked)
   * - 10, 11
     - subframeId (15 to 12), slotId (11 to 6), symbolId (5 to 0)
     - see below
   * - 12 onwards
     - one or more sections
     -

A section is a 4-byte header followed by its PRBs. The header holds sectionId (bits 31 to 20, not checked),
rb (bit 19, must be 0), symInc (bit 18, must be 0), startPrbu (bits 17 to 8) and numPrbu (bits 7 to 0,
where 0 means every PRB of the part). Each PRB is 28 bytes: byte 0 is udCompParam with the exponent in bits
3 to 0 (bits 7 to 4 are ignored), and bytes 1 to 27 hold 24 signed 9-bit mantissas packed from the most
significant bit of byte 1: I0, Q0, I1, Q1 up to I11, Q11 for subcarriers 12p to 12p+11 of PRB p. The
sections must end exactly at the end of the packet.

The eAxC identifier selects the antenna-carrier and part through the ``EAXC`` registers. The symbol number
of a section is subframeId x 28 + slotId x 14 + symbolId for the 30 kHz part (slotId 0 or 1, symbolId 0 to
13) and subframeId x 14 + symbolId for the 15 kHz part (slotId 0, symbolId 0 to 13). The frameId is not
used, because the receive window is far shorter than a frame.

Sample expansion
~~~~~~~~~~~~~~~~

Each mantissa m (-256 to 255) with exponent e (0 to 15) becomes the 16-bit value m x 2\ :sup:`e`, saturated
to -32768 to 32767.

Subcarrier n of the 30 kHz part (n = 12p + i, 0 to 455) is written to bin (n - 228) mod 1024 of its
antenna-carrier's grid. Subcarrier n of the 15 kHz part (0 to 299) goes to bin (n - 150) mod 512. Bins that
no section writes in a symbol are 0. When two sections write one bin in a symbol, the later one wins, and
the other bins of the shared memory word keep their values.

Receive window
~~~~~~~~~~~~~~

Each part has three grid buffers. A buffer opens for symbol S (of its part) at the drain start of symbol
S-2, is cleared, and takes sections for S until the transform start of S. The drain start of a 30 kHz
symbol k is T\ :sub:`k` + 572 and its transform start is T\ :sub:`k` + 572 - 3000. The drain start of a 15
kHz symbol m is T\ :sub:`2m` + 576 - L15 and its transform start 3000 quarter cycles earlier. L15 is the
latency of the 15 kHz pipeline, 9 ``HB1_TAPS`` + 60 quarter cycles (267 at the default of 23 taps). A section is written if a buffer of its part is open for its
symbol. Otherwise it is dropped and counted as early when its symbol lies 1 to half a frame (140 or 70 symbols)
after the newest open symbol, modulo the symbols of a frame, and as late otherwise. A section is judged
when its header is accepted, at the quarter edge that accepts the last byte of its header. A header accepted
at the edge of the drain start of S-2 is inside the window of S, and one accepted at the edge of the
transform start of S is outside. Every PRB of a written section that is accepted before the transform start
of its symbol is written whole. A PRB accepted at or after it is not written, and the section is then
counted once in ``DROP_LATE``. No PRB is written in part. Relative to a symbol's first
sample at the egress port, the window is about 71 to 11 us for the 30 kHz part and about 142 to 12 us for
the 15 kHz part, so one timing advance of 20 to 60 us before air time serves both.

After the alignment the 30 kHz buffers are open for symbol 1 only and the 15 kHz buffers for symbol 1 only.
Symbol 0 of each part leaves as zero samples.

Flow control and errors
~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` may fall at any time, for instance while a buffer is being cleared (at most 256 quarter
cycles) or while shared words are merged. An early or late section never stops the port. A packet with a
header that breaks the table above, an unknown or disabled eAxC, a bad tkeep pattern, a section out of the
part's range (startPrbu + numPrbu over 38 or 25, or rb or symInc set), or a length that disagrees with the
payload size is dropped from the point where the fault is seen to its tlast, and counted once. The first
fault in byte order decides the counter. PRBs whose 28 bytes all arrived before the fault stay in the grid,
and a PRB cut by the fault is not written.

The fault is seen at these points:

- a header field: at its byte. A symbol field out of range (30 kHz slotId over 1, 15 kHz slotId not 0,
  symbolId over 13, subframeId over 9) is a header fault.
- a beat with a bad ``tkeep`` pattern: at the first byte of that beat, so nothing of the beat is used.
- a section that runs past the payload size: at the end of the payload, so its PRBs that fit are written.
- a packet longer than its payload size: at byte payload size + 4.
- a packet that ends before its payload size, or holds no section: at its tlast, after the bytes of its last
  beat, so a PRB that the last beat completes is written.
- a payload size below 2: counted as malformed whatever the eAxC.
- numPrbu 0 with a startPrbu other than 0: at the section header.

When two enabled ``EAXC`` entries hold the same identifier, the lower entry is used.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``DROP_MALFORMED``
     - packets with a header, tkeep, section range or length fault
   * - ``DROP_EAXC``
     - packets whose eAxC matches no enabled entry
   * - ``DROP_EARLY``
     - sections whose symbol is after every open buffer
   * - ``DROP_LATE``
     - sections whose symbol is before every open buffer, and sections that lose PRBs at the transform start

Counters are 16 bits, stop at 65535, and are cleared by ``rst_n``.

Transform
---------

Each grid holds N bins (N = 1024 or 512) per antenna-carrier. The transform is an in-place radix-2
decimation-in-frequency inverse FFT. With x the bins in natural order, stage s (s = 0 to log2 N - 1) has
span h = N / 2\ :sup:`s+1`, and for every i with (i mod 2h) < h and j = i mod h it computes

    x[i] := R(x[i] + x[i+h]),   x[i+h] := M((x[i] - x[i+h]) x W(j x 2\ :sup:`s`))

with the old values on the right. The scaling bit of stage s is bit s of ``SCALE30`` or ``SCALE15``, and with
sc that bit:

- R(a) takes each of I and Q as (a + sc) >> sc, saturated to 16 bits.
- M(d x W), with d 17 bits and W = (c, s) from the twiddle table, takes I as
  (d\ :sub:`I` c - d\ :sub:`Q` s + 2\ :sup:`14+sc`) >> (15 + sc) and Q as
  (d\ :sub:`I` s + d\ :sub:`Q` c + 2\ :sup:`14+sc`) >> (15 + sc), each saturated to 16 bits.

Shifts are arithmetic. W(k) is the twiddle word k for k < 256. For the 1024-point transform and k = 256 to
511, W(k) is j x W(k - 256), that is (-s, c) of word k - 256. After the last stage, time sample n of the
symbol is at bin bitrev(n).

Twiddle words are loaded over APB and hold cos in bits 15 to 0 and sin in bits 31 to 16, each a signed
value over 32768. The intended contents are exp(+j2πk/1024) for ``TWIDDLE30`` and exp(+j2πk/512) for
``TWIDDLE15``, k = 0 to 255, rounded and limited to 32767. The memories are not reset.

Output chain
------------

Drain and cyclic prefix
~~~~~~~~~~~~~~~~~~~~~~~

From its drain start a part emits, for each antenna-carrier, the samples of its symbol with the cyclic
prefix first: output sample u (0 to c + N - 1) is time sample (u - c) mod N, where c is 72 or 88 at 30 kHz
and 36 or 40 at 15 kHz (long symbols take the longer value). Samples run at 30.72 Msps for the 30 kHz part
and 7.68 Msps for the 15 kHz part.

Phase rotation
~~~~~~~~~~~~~~

Each part and antenna-carrier rotates a whole symbol by one phasor (TS 38.211, clause 5.4). The phase is
16 bits (65536 is a full turn). For the first symbol of each subframe (30 kHz k mod 28 = 0, 15 kHz m mod 14
= 0) it is ``START``. Each later symbol adds ``INC_LONG`` if it is long and ``INC_NORMAL`` otherwise,
modulo 65536. Each symbol takes ``START`` and its increment from its own configuration, so after a commit
the phase continues from the previous symbol's phase.

The cosine and sine come from a CORDIC that is defined exactly as follows. With φ the phase, the quadrant
is q = φ >> 14 and the angle z\ :sub:`0` = (φ mod 16384) x 4, in units of 2π / 2\ :sup:`18`. From
x\ :sub:`0` = 19898 and y\ :sub:`0` = 0, iterations i = 0 to 15 take d = +1 if z\ :sub:`i` >= 0 and -1
otherwise, and compute

    x\ :sub:`i+1` = x\ :sub:`i` - d (y\ :sub:`i` >> i),  y\ :sub:`i+1` = y\ :sub:`i` + d (x\ :sub:`i` >> i),
    z\ :sub:`i+1` = z\ :sub:`i` - d A\ :sub:`i`

with A\ :sub:`i` = round(2\ :sup:`18` atan(2\ :sup:`-i`) / 2π) and arithmetic shifts. (c, s) is then
(x\ :sub:`16`, y\ :sub:`16`) for q = 0, (-y, x) for q = 1, (-x, -y) for q = 2 and (y, -x) for q = 3, each
limited to -32767 to 32767. A sample a is rotated to (a\ :sub:`I` c - a\ :sub:`Q` s + 2\ :sup:`14`) >> 15 and
(a\ :sub:`I` s + a\ :sub:`Q` c + 2\ :sup:`14`) >> 15, each saturated to 16 bits.

Interpolation
~~~~~~~~~~~~~

The rotated 15 kHz samples pass HB1 (7.68 to 15.36 Msps) and HB2 (15.36 to 30.72 Msps), one lane for each
of I and Q of each antenna-carrier. Each is a half-band filter of 4k+3 taps (HB1 has ``HB1_TAPS`` taps,
HB2 has 11) with integer coefficients C\ :sub:`0` to C\ :sub:`k` from ``model/hb_coeffs.py``. For each input
x[n] it emits two outputs, first

    y[2n] = (sum over i of C\ :sub:`i` (x[n-i] + x[n-2k-1+i]) + 2\ :sup:`16`) >> 17, saturated to 16 bits,

then y[2n+1] = x[n-k]. The HB1 input stream starts with the first sample of 15 kHz symbol 0 after the
alignment, and inputs before it are 0. Egress word j (counted from the first word after the alignment)
carries HB2 output sample j + D, where D = ``HB1_TAPS`` - 1 + 5 is the group delay of the two filters at
30.72 Msps. So the 15 kHz part of a word lines up with the 30 kHz part of the same instant.

NCO shift
~~~~~~~~~

The interpolated 15 kHz part is shifted by ``NCO_SHIFT`` whole 15 kHz subcarriers (a signed 11-bit value)
for each antenna-carrier. At 30.72 Msps output sample u of a 15 kHz symbol (u = 0 is the first cyclic prefix
sample) is multiplied by exp(+j2π θ / 2048) with θ = NCO_SHIFT x (u - p) mod 2048, where p is 144 for a
normal and 160 for a long symbol, so that the phase is 0 where the cyclic prefix ends. The sine is
T(r) for θ = r, T(512 - r) for θ = 512 + r, -T(r) for θ = 1024 + r and -T(512 - r) for θ = 1536 + r
(r = 0 to 511), with T(i) = round(32767 sin(2π i / 2048)) and T(512) = 32767. The cosine is the sine of
θ + 512. Multiplication and rounding are as for the phase rotation. The samples of each 15 kHz symbol are
the words from its first sample at T\ :sub:`2m` + 576 to the last before T\ :sub:`2m+2` + 576, so the filter
tails of neighbouring symbols overlap across the boundary as in a continuous stream.

Combiner and egress word
~~~~~~~~~~~~~~~~~~~~~~~~

For each antenna-carrier the 30 kHz sample and the 15 kHz sample of one output instant are added, and each
of I and Q becomes (sum + 1) >> 1, saturated to -16384 to 16383.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14 to 0
     - AC0 I
   * - 29 to 15
     - AC0 Q
   * - 44 to 30
     - AC1 I
   * - 59 to 45
     - AC1 Q
   * - 60
     - mark: first sample of a 30 kHz symbol
   * - 61
     - mark: first sample of a 15 kHz symbol
   * - 62
     - mark: first sample of a half-subframe
   * - 63
     - mark: first sample of a frame

Word j (j = 0, 1, 2, ...) is driven with ``egress_strobe`` high in the quarter cycle that starts at
Q\ :sub:`576+9j`, so the first sample of symbol k leaves at T\ :sub:`k` + 576 and the first ``egress_strobe``
after the alignment is high at fast edge E0 + 2308. ``egress_data`` holds its word until the next strobe.
The 30 kHz drain reads its first sample 4 quarter cycles before it leaves, and every 30 kHz sample takes
the same 4 cycles from its memory read to the port. Both parts' symbols start on the same word at every
half-subframe.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_n``
     - fast, half and quarter domains, counters, sticky bits, the datapath's copy of the configuration
     - 128 ``clk_fast`` cycles (115.7 ns)
   * - ``apb_presetn``
     - APB domain: working registers, pending requests, the commit flag
     - 4 ``apb_pclk`` cycles

Both resets are taken synchronously in each domain, assertion and release, with the clocks running. The
fast domain leaves reset within 4 fast cycles after ``rst_n`` rises. The APB side leaves reset at the second
rising edge of ``apb_pclk`` that samples ``apb_presetn`` high, so a transfer whose setup phase is sampled at
the first one takes one more wait state. The half and quarter domains then wait
for the next frame strobe. When ``rst_n`` falls, ``s_axis_tready`` and ``egress_strobe`` fall at a quarter
edge within 16 fast cycles and stay 0 until Q\ :sub:`3` of the next alignment. A beat accepted before they
fall is part of a packet that the reset discards. The twiddle memories keep their contents through both
resets.

The divider keeps running in reset until the divided domains have taken their reset, and then stops. If
``rst_n`` is first sampled low at fast edge S, the half and quarter registers take their reset by S + 15,
``clk_half`` stops high at S + 16 and ``clk_quarter`` at S + 18, and neither has another edge until the
release. The stop never shortens a divided cycle, though it can lengthen the last quarter cycle to 5 fast
cycles. The divider starts again with both clocks low at the fast edge where the fast domain leaves reset.
A reset of the minimum length therefore closes the ports at a quarter edge and then leaves the divided
clocks in a known state, from power-up too. With ``rst_n`` low from power-up, both ports are known from the
first edge that samples ``rst_n`` high if it was low for at least 18 fast cycles (16.3 ns), which the
minimum of 128 cycles covers.

A reset of one side alone leaves the other side running on what it holds. While the datapath is in reset,
an APB access that needs it completes after one wait state with ``apb_pslverr`` set: twiddle accesses while
the fast domain is in reset, counter reads while the quarter domain is in reset (which includes the wait for
the frame strobe). A twiddle request that is waiting when ``apb_presetn`` falls is either completed whole
or dropped, never written with changed address or data. When the datapath leaves reset it loads the last
committed configuration again, and keeps its reset values if none was committed since the last
``apb_presetn``. ``COMMIT`` does not show this reload, so a commit can be written while the datapath is in
reset.

Registers
---------

APB3 with 32-bit data. Register accesses have one wait state (``apb_pready`` high in the second cycle of
the access phase). Twiddle and counter accesses wait for a handshake with the fast or quarter domain.
Unmapped addresses read 0 and complete with ``apb_pslverr`` after one wait state.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x46484331
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``COMMIT``: write 1 to commit; reads 1 until the datapath has loaded it
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``FAST_RESET``, bit 1 ``ALIGNED``, bit 2 ``FRAME_ERR``, bit 3 ``SYMBOL_ERR``, bit 4
       ``COMMIT_PENDING``, bit 5 ``SATURATED``
   * - 0x010 to 0x01C
     - ``EAXC0`` to ``EAXC3``
     - RW
     - 0
     - bits 15 to 0 eAxC identifier, bit 16 enable; entries serve AC0 30 kHz, AC1 30 kHz, AC0 15 kHz,
       AC1 15 kHz
   * - 0x020
     - ``SCALE30``
     - RW
     - 0x3FF
     - scaling bit for each of the 10 stages of the 1024-point transform
   * - 0x024
     - ``SCALE15``
     - RW
     - 0x1FF
     - scaling bit for each of the 9 stages of the 512-point transform
   * - 0x030, 0x034
     - ``NCO_SHIFT0``, ``NCO_SHIFT1``
     - RW
     - 0
     - bits 10 to 0, signed shift in 15 kHz subcarriers for AC0 and AC1
   * - 0x040 to 0x04C
     - ``DROP_MALFORMED``, ``DROP_EAXC``, ``DROP_EARLY``, ``DROP_LATE``
     - RO
     - 0
     - drop counters, bits 15 to 0
   * - 0x080 + 16r
     - ``START``\ r
     - RW
     - 0
     - bits 15 to 0, rotation start phase
   * - 0x084 + 16r
     - ``INC_NORMAL``\ r
     - RW
     - 0
     - bits 15 to 0, phase step into a normal symbol
   * - 0x088 + 16r
     - ``INC_LONG``\ r
     - RW
     - 0
     - bits 15 to 0, phase step into a long symbol
   * - 0x400 to 0x7FC
     - ``TWIDDLE30``
     - RW
     - none
     - twiddle words 0 to 255 of the 1024-point transform
   * - 0x800 to 0xBFC
     - ``TWIDDLE15``
     - RW
     - none
     - twiddle words 0 to 255 of the 512-point transform

The rotation sets r are 0 for AC0 30 kHz, 1 for AC1 30 kHz, 2 for AC0 15 kHz and 3 for AC1 15 kHz.
Unused bits read 0. A write to ``ID``, ``STATUS`` or a drop counter completes after one wait state without
``apb_pslverr`` and changes nothing. ``COMMIT_PENDING`` reads as ``CONTROL.COMMIT``. ``STATUS`` shows the
datapath's state through synchronizers, so a change in the datapath reads back within four rising edges of
``apb_pclk``, counted as for ``SATURATED``. ``FAST_RESET`` is 1 while the fast domain is in reset, and ``ALIGNED`` is 1 while the half and
quarter domains are out of reset.

``SATURATED`` is 1 once the combiner has limited an I or Q value of a word that left the egress port, that
is, of a word with ``egress_strobe`` high. It is set at the quarter-rate edge that raises ``egress_strobe``
for that word and reads 1 in ``STATUS`` at most four rising edges of ``apb_pclk`` later, that is, a ``STATUS`` read whose
``apb_pready`` is sampled at the fourth rising edge after that quarter-rate edge, or later, returns 1. A value limited
between words, which never leaves the port, does not set it. Like ``FRAME_ERR`` and ``SYMBOL_ERR`` it is
cleared by ``rst_n`` alone: APB can't clear it, since that would need a request handshake into the quarter
domain, and ``apb_presetn`` leaves it as it is. It lets the DU see when its gain setting drives the combiner
into its limits. ``SATURATED`` came after Release 1.3, was built in the metal layers alone on that layout as
Release 1.4, and is part of the RTL from Release 2.0.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

The registers from 0x010 to 0x0BC are working registers. Writing 1 to ``COMMIT`` copies them at once into
a committed set on the APB side and offers that set to the datapath. The datapath copies the committed set
in one quarter cycle and acknowledges, and ``COMMIT`` then reads 0. A write of 1 to ``COMMIT`` while it
reads 1 is refused with ``apb_pslverr`` and changes nothing. Working registers may be written at any time
without effect on the datapath.

Each part switches to a new configuration only at the transform start of a symbol, and the symbol keeps it
through transform, drain, rotation, interpolation and mixing. So the first symbol of a part to use a commit
is the first whose transform starts after the datapath's copy, and every symbol uses exactly one
configuration. The ingress takes a new eAxC table at the start of the next packet.

Twiddle access
~~~~~~~~~~~~~~

A twiddle read or write is carried out in the fast domain while its transform engine is idle. If the engine
is running, the access waits for the end of the transform, at most 2,600 quarter cycles (9.4 us). A
transform never sees a twiddle word half written. The engine starts at the transform start, or once the
PRBs accepted before it are written, at most 12 quarter cycles later. A twiddle access that reaches the
engine before it starts is served first, and the transform then starts within 8 fast cycles after it, which
does not move the output. A counter read, and a twiddle access while its engine is idle, complete within 5
wait states at the rated clocks, and a counter read whose setup phase directly follows the end of another
counter read within 6.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB twiddle access while the engine runs
     - the access waits until the transform ends
   * - twiddle access before the engine starts, up to 12 quarter cycles after a transform start
     - access first, output timing unchanged
   * - two sections on one grid word
     - merged in arrival order, each writes only its bins
   * - two sections on one bin
     - the later one wins
   * - commit during a symbol
     - the symbol keeps its configuration, the next transform start takes the new one
   * - commit while another is pending
     - refused with ``apb_pslverr``
   * - commit while the datapath is in reset
     - accepted, loaded when the datapath leaves reset
   * - ``apb_presetn`` during a twiddle request
     - completed whole if granted, dropped otherwise
   * - ``rst_n`` during a twiddle or counter access
     - completes with ``apb_pslverr``, and a twiddle write is then either done whole or not at all
   * - ``rst_n`` during an ingress packet
     - the packet is discarded, ``s_axis_tready`` falls at a quarter edge
