=============
Specification
=============

The CJT reconstructor (``cjt_reconstructor``) turns one UE's multi-TRP Type II CSI report into one precoder for
coherent joint transmission, concatenated over the TRPs and normalized jointly across them. A report covers up to
four TRPs of 32 ports (N1 = N2 = 4, O1 = O2 = 4), up to two layers and up to 19 subbands. The block is hardened flat
on ASAP7 at 1.0 GHz as one level, with about 51,000 placed cells (estimate) and eight SRAM macros. The SoC carries two
instances, one for each cell group.

The ports, registers and everything else that can be seen from outside the block are given in the Interface
description. This document describes how the block produces them.


Data flow
=========

A report arrives as 64-bit words on the report stream from the UCI decoder and is stored whole in one of two report
queues. While one report is processed, the next one fills the other queue. The unpacker parses and checks the stored
report, expands its amplitude and phase codes, and loads the coefficients of one (TRP, layer, polarization) group at
a time into the term lanes. The basis builder writes the frequency-basis phases of each (TRP, layer, subband) into
that TRP's basis table before the lanes need them.

The lanes produce one port per cycle. Each lane holds one nonzero coefficient and forms its term for the current
port, and the reduction tree sums the terms of all lanes into the port's 16-bit I/Q value. The port is written to the
current subband buffer, and its squared magnitude is added to the power of the current (subband, layer). When a
subband is complete, the normalizer takes the reciprocal square root of each layer's power, reads the buffer back,
scales each port to 12-bit I/Q and sends two ports per beat on the precoder stream to the weight loader. The two
subband buffers alternate, so the lanes fill one subband while the normalizer reads out the previous one.

Ports are issued in this order, from the outer to the inner loop: subband, layer, TRP, polarization and port within
the polarization (16). With 16 lanes a (TRP, layer, polarization) group therefore lasts 16 cycles.

The lane count is the parameter ``NUM_LANES``. Its default is 16, and 12 to 16 are accepted. After the first
synthesis it is set to the value that brings the placed cell count nearest 51,000, counted as signoff's
``placed_cells`` (taps, fill and decap are not counted). The logic is about 43,000 cells at 16 lanes, and buffering,
clock tree and hold repair add about 15% (estimates). Below 16 lanes one polarization can still hold all 16
coefficients of a TRP and layer, so 13 to 15 lanes have the same worst case as 12 and are held to the 12-lane cycle
bound.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Cells (16 lanes, estimate)
   * - Report queue
     - Input register, framing, word count, two 128 x 64 1R1W queues used in turn
     - 700
   * - Unpacker
     - Field extraction, checks, amplitude and phase expansion, TRP parameters, lane loading
     - 3,500
   * - Basis builder
     - Basis phases of each TRP, layer, subband and basis index into the TRP's basis table
     - 2,000
   * - Phase broadcast
     - Registered 4:1 table select and two register levels to the lanes
     - 500
   * - Term lane (``NUM_LANES``)
     - Spatial phase, phase sum, 10-bit sine and cosine, amplitude multiply
     - 1,550 each
   * - Reduction tree
     - Quadrant sums, central sum, second-pass add, rounding to 16-bit I/Q
     - 3,200
   * - Power accumulator
     - Squared magnitude and one-cycle 40-bit accumulator for each layer
     - 1,800
   * - Normalizer
     - Reciprocal square root, scale entries, readout, scaling, rounding and saturation, output packing, skid buffer
     - 4,500
   * - Sequencer
     - Loop counters, lane passes, buffer alternation, stalls
     - 800
   * - APB registers
     - APB4 slave, registers, configuration transfer, event crossings, interrupt
     - 1,500

Report queue
------------

The report queue takes words into an input register, frames reports by ``report_first`` and ``report_last``, counts
their words and writes each report into one of two 128 x 64 queues. The longest legal report has 24 words (see
`Report format`_), so a queue holds any legal report. When a report's first word is accepted, the last configuration
word received by the core is copied into the configuration copy of that report's queue, and the units work on that
copy while they handle the report.

The queue of a report, its configuration copy and its slot in the basis tables are freed together when the report's
last output beat is accepted, or when the report is dropped as malformed. At most two reports are alive, one in each
queue, and the queue index is the report's slot in the basis tables. A report is written completely before the
unpacker reads it, so no queue word is read and written in the same cycle.

Unpacker
--------

The unpacker reads a complete report from its queue, extracts the fields of `Report format`_ and applies the checks
of `Malformed reports`_. A malformed report is dropped before any of its beats is sent. The unpacker expands the
amplitude codes through a 128-entry table and the phase codes to 12-bit phases, and keeps each TRP's offsets, beams
and basis indices for the basis builder and the lanes.

For each group it loads the lanes' shadow coefficients, two a cycle, while the previous group runs. Coefficient j of a
group goes to lane j on the first pass when j < ``NUM_LANES``, and otherwise to lane j -
``NUM_LANES`` on the second pass. A load waits until the lanes report that the shadow is free, which is when no swap is
in flight.

Basis builder
-------------

For each TRP n, layer v, subband t and basis index f, the builder computes the basis phase B(n, v, t, f) of
`Phases`_ and writes the four phases of (n, v, t) as one word into TRP n's table, at address {slot, layer, subband}.
It writes a report's entries in subband order and must stay at least one subband ahead of the lanes, which is T x L
words in each subband time (about 264 cycles). The sequencer issues no port whose entry has not been written, so no
entry is read in the cycle in which it is written.

Phase broadcast
---------------

Only the current TRP's table is read. A registered 4:1 select beside the tables picks that table's word, and two
register levels carry the 48-bit word to the four lane quadrants. Each lane takes the phase of its basis index f.

Term lane
---------

A lane holds an active and a shadow coefficient, each with a valid bit, an 8-bit amplitude, a 4-bit phase code, the
beam (l and m, 4 bits each) and the 2-bit basis index f. With fewer than 16 lanes it holds one coefficient for each
pass. At a group change the shadow becomes active while up to seven ports of the old group are still inside the lane.
To keep those ports correct, the valid bit and the amplitude travel down the lane with each port, each stage is
enabled by the valid bit it holds, and the output is zero when the valid bit of the output stage is clear.

For port (n1, n2) the lane forms the spatial phase, adds the coefficient phase and the basis phase of its f, and
looks up the sine and cosine in the octant table of `Sine and cosine`_. The table has 513 entries of 18 bits (the
sine and cosine of angles 0 to 512, a 9-bit magnitude each). Entry 512 (45 degrees) is needed because the odd octants
fold to 512 - r. The amplitude multiply gives 18-bit signed I and Q.

The lane's clock gate is open while a shadow load is under way, while any stage holds a valid port, and during reset.

Reduction tree and power accumulator
------------------------------------

Each quadrant adds the terms of its lanes and registers the sum in the quadrant, which turns the 36 bits from each
lane into four 40-bit buses into the center. A carry-save sum and a carry-propagate add give the 22-bit port sums.
Below 16 lanes the second pass is added to the first, and the result is rounded to 16-bit I/Q and registered for the
subband-buffer write.

The squares and their sum take two cycles. The 40-bit accumulator adds one square per cycle, with its input and output
registered and one 40-bit adder on its feedback path. When the last port of a (subband, layer) is accumulated, the
power is passed to the normalizer and held until the next layer completes, and the accumulator starts again from the
next port.

Normalizer
----------

The normalizer has four scale entries, one for each (subband buffer, layer). Each holds the mantissa Y, the shift sh
and a zero flag. The reciprocal square root of a layer starts as soon as its power arrives, from a held copy of the
power, and uses a 48-entry seed table and two Newton steps on one shared multiplier. Layer 0's power is final 128 ports
before the end of its subband, and layer 1's root finishes while layer 0 is read out.

The readout of a subband starts in the cycle after the subband's last write lands in its buffer, because both scales
are ready by then. It reads one 32-bit port per cycle, multiplies I and Q by the layer's Y, rounds and saturates to 12
bits, packs two ports per beat with their position, and passes the beats through a skid buffer to the output
registers. A buffer and its two scale entries are released together when the buffer's last port has passed the
scaling multiplier. A long stall on the precoder stream therefore cannot mix the scales of two subbands.

Sequencer
---------

The sequencer runs the loop counters in issue order, issues each port with its table address and lane control, and
issues a second pass when the port's polarization holds more nonzero coefficients than there are lanes. It marks the
first port of each group so that the lanes swap in their shadow coefficients. It waits for three things: a free
subband buffer, a loaded shadow, and the basis entries of the subband. It also tells the normalizer which buffer,
subband, TRP count, layer count and report slot each subband uses.

APB registers
-------------

The APB4 slave holds the registers of the Interface description. It sends the configuration word to the core, takes
the status events from the core into the APB domain and drives ``apb_irq``.


Report format
=============

A report is a bit stream packed into 64-bit words. Stream bit j is bit (j mod 64) of word (j div 64). Each field of
width w takes the next w stream bits, least significant bit first. The bits after the last field of the last word are
ignored. The report's configuration copy gives T = ``num_trp_m1`` + 1 TRPs, S = ``num_subbands`` subbands and N3 =
``n3``.

.. list-table::
   :header-rows: 1
   :widths: 8 32 10 22 28

   * - Order
     - Field
     - Bits
     - Repeated
     - Values
   * - 1
     - Layers L
     - 2
     - once
     - 1 or 2
   * - 2
     - Delay offset d\ :sub:`n`
     - 4
     - each TRP n
     - 0 to 15
   * - 3
     - Phase offset code p\ :sub:`n`
     - 4
     - each TRP n
     - phase 256 p\ :sub:`n`
   * - 4
     - Beam l\ :sub:`i`, then m\ :sub:`i`
     - 4 + 4
     - beams i = 0 to 3 of each TRP
     -
   * - 5
     - Frequency-basis indices k\ :sub:`0` to k\ :sub:`3`
     - 6 each
     - each TRP, then each layer v
     - each below N3
   * - 6
     - Bitmap
     - 32
     - each TRP and layer
     - bit b = 16 pol + 4 i + f, at most 16 set
   * - 7
     - Strongest coefficient b*
     - 5
     - each TRP and layer
     - bitmap bit b* set
   * - 8
     - Reference amplitude code
     - 4
     - each TRP and layer
     - of the polarization that does not hold b*
   * - 9
     - Differential amplitude code c, then phase code
     - 3 + 4
     - each set bitmap bit except b*, in increasing order
     -

Fields 2 to 4 belong to the TRP and are followed by fields 5 to 9 for each of its layers. The TRPs follow one another
in order n = 0 to T - 1. Bitmap bit b marks the coefficient of polarization pol, beam i and basis index f as nonzero.

With K\ :sub:`n,v` set bits in the bitmap of TRP n and layer v, a report has

::

   bits  = 2 + sum over n of (40 + sum over v of (65 + 7 (K[n,v] - 1)))
   words = ceil(bits / 64)

The longest legal report (T = 4, L = 2, 16 coefficients in each bitmap) has 2 + 4 (40 + 2 (65 + 105)) = 1,522 bits,
which is 24 words. The shortest (T = 1, L = 1, one coefficient) has 107 bits, which is two words, so a one-word report
is always malformed.

Malformed reports
-----------------

A malformed report is dropped whole, counted in MALFORMED and flagged in STATUS.malformed, and none of its beats is
sent. A report is malformed when any of these holds:

- its configuration copy is out of range (``num_subbands`` not in 1 to 19, or ``n3`` not in 1 to 38),
- its layer count is 0 or 3,
- a basis index k\ :sub:`f` is N3 or more,
- a bitmap has more than 16 bits set, or its bit b* is clear,
- the word with ``report_last`` is not word ceil(bits / 64) - 1 (the last word comes early or late),
- a word with ``report_first`` arrives before ``report_last`` (the interrupted report is malformed, and the new word
  starts a new report),
- the report runs past the queue's 128 words without ``report_last`` (the rest, up to ``report_last``, is received and
  discarded).


Arithmetic
==========

The Python reference model defines the arithmetic, and the RTL must match it bit for bit. Shifts of signed values are
arithmetic, so ``(x + 2^(s-1)) >> s`` rounds half up.

Amplitudes
----------

A coefficient of polarization pol has a reference code r and a differential code c (0 to 7). The polarization that
holds b* uses r = 15, and the other polarization uses the reported reference code. The amplitude is

::

   amp = 0                                                      if r = 0
   amp = round(255 * 2^(-(15 - r) / 4) * 2^(-(7 - c) / 2))      otherwise

rounded half up to 8 bits. Where the exponent is a whole power of two the exact value can be a tie, and the entries
{11, 7}, {13, 6} and {15, 5} are exactly 127.5, so they are 128. The strongest coefficient carries no codes in the
report. Its amplitude is 255 and its phase code is 0. The RTL holds the amplitudes as a 128-entry table indexed by
{r, c}, and the model computes the same integers once, taking the exponent in quarters so that the ties stay exact.

Phases
------

Phases are 12-bit unsigned values (4096 is one turn) and are always taken mod 4096.

::

   B(n, v, t, f) = (256 p[n] + floor((4096 t (k[f] + d[n]) + floor(N3 / 2)) / N3)) mod 4096
   spatial       = 256 ((n1 l + n2 m) mod 16)
   coefficient   = 256 code
   theta         = (spatial + coefficient + B(n, v, t, f)) mod 4096

Here t is the subband (0 to S - 1), k[f] are the basis indices of TRP n and layer v, (l, m) is the coefficient's beam
and (n1, n2) is the port. The spatial phase is exact in 12-bit units.

Sine and cosine
---------------

The sine and cosine are 10-bit signed values (-511 to 511) taken from one octant table of 513 entries, a = 0 to 512,
rounded half away from zero:

::

   S[a] = round(511 sin(2 pi a / 4096))
   C[a] = round(511 cos(2 pi a / 4096))

With o = theta[11:9] and r = theta[8:0], the index is a = r for even o and a = 512 - r for odd o, and the result is
restored as follows.

====  ========  ========
o     cos       sin
====  ========  ========
0     C[a]      S[a]
1     S[a]      C[a]
2     -S[a]     C[a]
3     -C[a]     S[a]
4     -C[a]     -S[a]
5     -S[a]     -C[a]
6     S[a]      -C[a]
7     C[a]      -S[a]
====  ========  ========

This equals round(511 cos theta) and round(511 sin theta) for every theta, which the model asserts.

Terms, ports and power
----------------------

Each lane gives I = amp x cos and Q = amp x sin. For port (TRP n, layer v, subband t, pol, n1, n2), the terms of the
nonzero coefficients of (n, v) in polarization pol are summed, and the sums are rounded by 6 bits:

::

   port_I = (sum_I + 32) >> 6
   port_Q = (sum_Q + 32) >> 6

The port index within the TRP is q = 16 pol + 4 n2 + n1, so n1 = q[1:0] and n2 = q[3:2] of the port within the
polarization. The power of (subband t, layer v) is the sum of port_I^2 + port_Q^2 over the 32 ports of each of the T
TRPs.

Reciprocal square root
----------------------

For a power P > 0:

::

   z  = leading zeros of P as a 40-bit value
   sh = z rounded down to an even number
   X  = (P << sh) >> 22                          18 bits, 2^16 <= X < 2^18
   i  = X >> 12                                  16 to 63
   Y0 = round(65536 / sqrt((i + 0.5) / 64))      48-entry seed table, 18 bits

followed by two Newton steps, each

::

   t1 = (Y * Y) >> 16
   t2 = (X * t1) >> 18
   t3 = 196608 - t2                              0 when t2 > 196608
   Y  = min((Y * t3) >> 17, 262143)

The scale entry is (Y, sh, zero flag). For P = 0 the zero flag is set, each port of that (subband, layer) is sent as
0, and STATUS.zero_power is set.

Output ports
------------

Each output value is

::

   s = 24 - sh / 2
   w = sat12((port * Y + 2^(s-1)) >> s)

for I and Q alike, where sat12 clamps to -2048 to 2047. X / 2^18 is the power's mantissa in [0.25, 1), and Y / 2^16
approximates its reciprocal square root. The shift s = 16 + (20 - sh / 2) - 12 takes out the 16 fraction bits of Y
and the square root of the power's exponent, and keeps a gain of 2^12. The 12-bit ports of one (subband, layer) then
have a total power of about 2^24. A TRP has four beams, so at most a quarter of a layer's power can fall on one port
(four beams that add in phase on four of its 16 ports), and such a port reaches 2048 and saturates to 2047. The gain
is chosen so that this extreme case uses the full 12-bit range.

Widths
------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Value
     - Width
     - Bound
   * - Lane term
     - 18-bit signed I and Q
     - 255 x 511 = 130,305
   * - Tree sum
     - 22-bit signed
     - 16 x 130,305 = 2,084,880
   * - Port
     - 16-bit signed I and Q
     - (2,084,880 + 32) >> 6 = 32,576, so it never saturates
   * - Squared magnitude
     - 32-bit unsigned
     - 2 x 32,576^2 < 2^31
   * - Power
     - 40-bit unsigned
     - 128 ports of a (subband, layer) stay below 2^39
   * - Reciprocal square root
     - 18-bit mantissa and an even shift
     - Y at most 262,143, sh 0 to 38
   * - Output port
     - 12-bit signed I and Q
     - rounded half up, saturated


Output beats
============

Ports are sent in issue order: subband t, layer v, TRP n, port 0 to 31. Beat j of a (t, v, n) carries ports 2j and
2j + 1.

=======  ===========================
Bits     Field
=======  ===========================
11:0     I of port 2j
23:12    Q of port 2j
35:24    I of port 2j + 1
47:36    Q of port 2j + 1
52:48    subband t
53       layer v
55:54    TRP n
59:56    pair index j (0 to 15)
63:60    zero
=======  ===========================

A report gives S x L x T x 16 beats (2,432 for a full report), and ``precoder_last`` is 1 on the final one.


Pipeline
========

The basis table is read for each issued port, so the latency bound holds for each port. The sequencer registers the
table address together with the port index and the lane control in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - Basis-table address and read enable registered (only the current TRP's table is read)
   * - 1
     - SRAM read (218 ps at typical), 4:1 table select, phase register beside the tables
   * - 2
     - Broadcast register in each lane quadrant
   * - 3
     - Lane phase sum
   * - 4
     - Octant fold and table lookup
   * - 5
     - Sign restore, 10-bit sine and cosine registered
   * - 6 to 7
     - Amplitude multiply, lane output register
   * - 8
     - Quadrant sum of the quadrant's lanes, registered in the quadrant
   * - 9
     - Central carry-save sum
   * - 10
     - Carry-propagate add, second-pass add, rounding, subband-buffer write register
   * - 11 to 12
     - Squares and their sum
   * - 13
     - 40-bit accumulate, a single cycle including its feedback

At most 16 cycles may pass from a port's basis-table read to its squared magnitude in the accumulator.
The count starts in the cycle in which the table address is registered (cycle 0) and ends in the cycle in which the
accumulator register takes the port's square (cycle 13). A two-pass port counts from its first pass and takes 14
cycles. At most two wire stages can therefore be added, and none below 16 lanes without a new count. The bound is
asserted in the RTL by an SVA property, which checks the count and leaves the stage assignment free.


Throughput
==========

A full report has 4 TRPs x 2 layers x 32 ports x 19 subbands = 4,864 ports, which is 256 issue cycles per subband with
16 lanes. The normalizer reads one port a cycle from the single-port buffer, so the readout of a subband also takes
256 cycles.

A subband buffer is issued into only after its previous contents have been read out completely, so that a stall on
the precoder stream cannot let a write overtake a read. Each buffer is busy for the following time in turn:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles (16 lanes)
   * - Issue of one subband
     - 256
   * - Last issue to last write in the buffer
     - about 11
   * - Readout
     - 256
   * - Read, scaling multiply and release of the buffer
     - about 5 to 19
   * - Total for two subbands
     - about 528 to 542

Two subbands share that time, because the other buffer is filled meanwhile. A subband therefore takes about 264 to
271 cycles, and a report about 19 x 271 = 5,149 cycles plus up to about 150 cycles of start and drain, which is about
5,300 cycles against the limit of 6,400. The start-up work of a report (queue fill, checks, first group, first basis
entries) overlaps the previous report, because the next report fills the other queue.

With 12 lanes the worst case puts all 16 coefficients of each TRP and layer in one polarization, so half of the ports
take two passes and a subband takes 8 x (16 x 2 + 16) = 384 issue cycles. A buffer is then busy for about 384 + 11 +
256 + 19 = 670 cycles of the 768 that two subbands take, so the readout never holds the lanes. A report takes about
19 x 384 + 150 = 7,450 cycles against the limit of 8,200. The same figures and the same limit hold for 13 to 15 lanes.

The throughput figure is the largest interval, in core cycles, between the last output beats of consecutive reports
in the sustained testbench run (``+test=workload``). That run sends at least four full reports back to back with the
precoder stream always ready and 16 nonzero coefficients per TRP and layer, one of them with all 16 in one
polarization. It prints the figure as ``FIGURE report_cycles N``, together with the lane count and the stall cycles
of each subband.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 8 20 12 12 34

   * - Use
     - Count
     - Macro
     - Size (um)
     - Ports
     - Address and data
   * - Report queue
     - 2
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R1W
     - Word of the report, one report per queue
   * - Basis table
     - 4, one per TRP
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1R1W
     - {slot, layer, subband[4:0]}, phase f in bits [12f+11:12f] of [47:0]
   * - Subband buffer
     - 2
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - single port
     - {layer, TRP, port}, I in bits 15:0, Q in bits 31:16

Each macro sits behind a wrapper with the kit's pin names (``cjt_regfile_128x64`` and ``cjt_subband_ram``). The
wrapper drives each macro clock pin through a clock gate, enabled only on an access of that port, because the
Liberty views charge 1.345 pJ on each clock edge (2.69 mW for each clock pin at 1 GHz if it ran freely). Read data
is registered by the macro at the rising edge of the read clock when the read is enabled, appears in the next cycle
and holds until the next read.

The kit ships no usable simulation model for these macros, so the project provides models named and pinned as the kit's
macros. A write stores the data under the bit mask (``fakeregfile``) or whole (``fakeram7``), and the memories start
unknown in simulation. The Liberty views are typical only, so the macros carry the 10% derate of the typical view at
all corners, and the figures that rest on them are estimates. All macro pins are on one long edge, on M4, and the
macros obstruct M1 to M4. In R0 the pins face west. Only R0 and MY are used, to keep M4 horizontal.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Clock
     - Period
     - Mode
     - Notes
   * - ``clk``
     - 1.0 ns
     - ``func``
     - Core. Setup at SS, 0.63 V, 100 C and hold also at FF, with 5% OCV and 30 ps setup and 10 ps hold uncertainty
   * - ``apb_pclk``
     - 10 ns
     - ``func``
     - APB, asynchronous to ``clk``
   * - ``clk``, ``apb_pclk``
     - 10 ns
     - ``shift``
     - Both ports are driven by the tester

Clock gating uses the kit's integrated clock gate (``ICGx1_ASAP7_75t_L``) behind the wrapper ``cjt_clock_gate``,
whose test enable is ``scan_enable``. Gates are placed on each lane, the unpacker, the basis builder, the normalizer
and each SRAM clock pin. The port registers (the report input register and ``report_ready``, the precoder data, valid
and last, and the output skid buffer) are on the free-running clock, so that they are clocked near the mean arrival
of the tree.

Crossings
---------

A crossing between ``clk`` and ``apb_pclk`` is either a two-stage synchronizer (``cjt_sync``) on a level that is
stable for many destination cycles, or a four-phase request and acknowledge handshake with a held data register.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Scheme
   * - Configuration word
     - APB to core
     - Four-phase handshake requested by the APB side, data held until it is acknowledged
   * - Configuration request
     - core to APB
     - Level from the core's reset until a word has arrived, synchronized
   * - Status events
     - core to APB
     - Pending events carried by a handshake, so that none is lost in normal operation
   * - Busy
     - core to APB
     - Level, synchronized
   * - ``rst_n``, ``apb_presetn``
     - port to domain
     - Reset synchronizer (``cjt_reset_sync``) in each domain

Resets
------

No flip-flop has an asynchronous reset, because ASAP7's scan flip-flop has none. Each reset port passes through a
two-stage synchronizer in its domain that synchronizes both assertion and release, and the output of the second
stage is the domain's synchronous reset (``core_rst`` in the ``clk`` domain and ``apb_rst`` in the ``apb_pclk``
domain). Because assertion is synchronized too, the flip-flops of a domain enter reset at the same edge. In
``scan_mode`` the synchronizer is bypassed and the internal reset follows the port.

The core reset forces all clock gates open (the gate enable is ORed with the reset), so that the registers behind
the gates are reset. A core reset alone clears the whole core domain, abandons all reports, and leaves the APB
registers as they are. After it, the core requests the configuration word again and accepts no report until a word
has arrived. The report input then discards words until one with ``report_first`` arrives.

An APB reset alone returns the registers to their reset values and sends the configuration word again, now with the
enable cleared. Reports that have started are received whole and finish on their configuration copies. When both
resets are asserted, both domains clear, and the configuration word is sent once both are out of reset.

The minimum length of each reset and what is seen at the ports are given in the Interface description, section
Resets.

Modes
-----

==========  ===============  =============  ===============================================
Mode        ``scan_enable``  ``scan_mode``  Use
==========  ===============  =============  ===============================================
``func``    0                0              Normal operation at 1.0 GHz and 100 MHz
``shift``   1                1              Scan shift at 100 MHz on both clocks
==========  ===============  =============  ===============================================

In ``shift`` all flip-flops are on scan chains. Each clock domain has separate chains, so no chain needs a lockup
latch.

=========  ==============  ==================  ===================
Chain      Clock           Scan in             Scan out
=========  ==============  ==================  ===================
0 to 6     ``clk``         ``scan_in[6:0]``    ``scan_out[6:0]``
7          ``apb_pclk``    ``scan_in[7]``      ``scan_out[7]``
=========  ==============  ==================  ===================

ASAP7's scan flip-flop has only an inverted output, so the data inverts at each stage of a chain. The RTL ties
``scan_out`` low, and the flow replaces the flip-flops with scan flip-flops and stitches the chains. The chain lengths
are known only after scan insertion (not yet measured).


Floorplan
=========

Outline
-------

The outline is sized for 45% utilization at about 1.4 to 1, with utilization counted as standard-cell and macro area
over the core area less the 18 x 18 um keep-out. The first figures are estimates and are recomputed from the first
synthesis and fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um\ :sup:`2`)
   * - Standard cells, about 51,000 (estimate)
     - 5,800
   * - Six ``fakeregfile_128x64``, 6 x 8.36 x 33.6
     - 1,685.4
   * - Two ``fakeram7_256x32``, 2 x 8.36 x 42.0
     - 702.2
   * - Total
     - 8,187.6
   * - Core less keep-out at 45%, 8,187.6 / 0.45
     - 18,195
   * - Core, adding the keep-out of 324
     - 18,519

At 1.4 to 1 the core is sqrt(1.4 x 18,519) = 161.0 um wide and 115.0 um high. The height is rounded to 426 rows of
0.27 um (115.02 um), and the width is a whole number of 0.054 um sites in the floorplan script. With 161.0 x 115.02
um the utilization is 8,187.6 / (18,518 - 324) = 45.0% and the ratio is 1.40. The margin between the core and the die
is set by the floorplan script (not yet fixed).

Placement
---------

The data flow runs from west to east, so the report queues and the unpacker are placed at the west edge, the lanes and
the tree in the center, and the normalizer and the subband buffers toward the east.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Place
   * - Keep-out
     - 18 x 18 um at the northeast corner (x 143.0 to 161.0 um, y 97.02 to 115.02 um), a placement and routing
       blockage with no cells, pins or M1 to M7 routing
   * - Report queues
     - At the west edge, one in the northwest and one in the southwest corner, MY so that their pins face east
   * - Report pins
     - West edge, between the two report queues
   * - Basis tables
     - Along the north edge west of the keep-out, in two pairs. The tables of a pair (MY and R0) face a shared channel
       of at least 14 um, and the two pairs stand back to back
   * - Lanes
     - The center, four quadrants, each with a quadrant adder
   * - Reduction tree
     - The center of the lane array, then the squares and the accumulator toward the east
   * - Normalizer
     - Between the tree and the subband buffers
   * - Subband buffers
     - A column about 35 um from the east edge (x 126.0 to 134.36 um) below the keep-out, R0 with pins facing west
       toward the tree and the normalizer
   * - Output registers, skid buffer
     - The strip east of the subband buffers, at the precoder pins
   * - Unpacker
     - West, beside the report queues
   * - Basis builder
     - North, beside the basis tables
   * - APB registers, synchronizers
     - South, near the APB and scan pins

Rows under 14 um beside a macro get no taps, so each channel between macros is either at least 14 um wide or closed.
The north edge has 161.0 - 18 = 143.0 um west of the keep-out. The northwest report queue takes 8.36 um and needs a 14
um channel on its pin side, and the four basis tables with their two channels take 4 x 8.36 + 2 x 14 = 61.44 um, so
at least 83.8 um of the north edge is used and about 59 um remain for the tables' position over the lanes. The subband
buffer column is 2 x 42.0 = 84.0 um high, within the 97.02 um below the keep-out. The strip east of it is 161.0 -
134.36 = 26.6 um wide, wide enough to take taps. The exact macro positions are set by the macro placement script,
which finds the macros by query.

The lane-to-tree wiring is 36 bits from each lane. The quadrant adders cut it to four 40-bit buses into the center.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Space
   * - West
     - Report input (64 data, valid, ready, first, last)
     - 68
     - 47.82 um between the report queues, 0.70 um a pin
   * - East
     - Precoder output (64 data, valid, ready, last)
     - 67
     - 97.02 um below the keep-out, 1.45 um a pin
   * - South
     - APB (89), scan (18), clocks and resets (4)
     - 111
     - 161.0 um, 1.45 um a pin
   * - North
     - none
     -
     -

The pin layers and the pin positions within each edge are set by the pin placement script (not yet fixed).


Power grid
==========

The standard-cell rails run on M1 and M2 along the rows. The mesh uses M8 (horizontal) and M9 (vertical), with
stacked vias down to the rails, and M5 straps where a via stack needs a vertical layer and over the SRAMs, whose
supply pins are M4 stripes across the whole macro. M1 to M7 carry signals, and M7 is the top signal layer. The SoC
feeds the block at both ends of each M9 strap, which is harsher than a feed along the whole strap.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Layer
     - Direction
     - Use
     - Width and pitch
   * - M1, M2
     - horizontal
     - Rails along the rows
     - Kit rail width, one rail at each row boundary, alternately VDD and VSS (0.54 um pitch for each net)
   * - M5
     - vertical
     - Straps over each SRAM macro and in via stacks
     - At least one VDD and one VSS strap across each macro (placeholder)
   * - M8
     - horizontal
     - Mesh
     - Placeholder, fixed by the power grid script
   * - M9
     - vertical
     - Mesh, fed at both ends by the SoC
     - Placeholder, fixed by the power grid script

The static IR drop limit is 3% on each rail. The power check adds an assumed 1.5 mW for each SRAM macro (an estimate)
to the SRAM power in the Liberty views, so the straps and stacks over each macro are sized for both. With per-access clock
gating, the SRAM power is estimated as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 32 34

   * - Macro
     - Liberty power (estimate)
     - With the assumed 1.5 mW
   * - Basis table of the current TRP
     - 2.69 mW (a read each cycle)
     - 4.2 mW
   * - Subband buffer being written or read
     - 2.69 mW (an access each cycle)
     - 4.2 mW
   * - Other basis tables, report queues
     - small (builder writes, report fill and parse)
     - about 1.5 mW each
   * - All eight macros
     - about 8.1 mW
     - about 20 mW

The subband buffer column is the densest load, with about 8.4 mW (estimate) in 8.36 x 84 um, so its straps are sized
first. The IR drop has not been measured yet.


Timing closure
==============

LVT is the main flavor and gives the flip-flops and the clock tree. SLVT is allowed on at most 32% of the cells and
is used only where the slow corner needs it. The SLVT share is reported from the final netlist.

The table gives the budget of each interface outside the block and the time left inside it, which is the period
less the outside delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 20 30

   * - Interface
     - Clock
     - Outside
     - Inside
     - Driver and load
   * - Report input
     - ``clk``
     - 400 ps
     - 570 ps
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - Precoder output
     - ``clk``
     - 500 ps
     - 470 ps
     - ``BUFx4_ASAP7_75t_L``, 8 fF
   * - APB
     - ``apb_pclk``
     - 5 ns
     - 4.97 ns
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - All ports in ``shift``
     - both, 10 ns
     - 5 ns
     - 4.97 ns
     - ``BUFx4_ASAP7_75t_L``, 4 fF

Each pipeline stage fits the period at SS with the SRAM's 218 ps clock-to-output plus the 10% derate of the typical
view, and the worst stage is about 850 ps (estimate, not yet measured on a netlist). Long paths are fixed in the RTL
on the trial netlist, until placed slack at SS, with scan flip-flops, clock gates, OCV and uncertainty, is within
about 50 ps of the period. The known pressure points are the 36-bit lane outputs into the center, the 48-bit phase
word to each lane, and the one-cycle accumulator.


Verification
============

The specification and the Python reference model come first. The model is bit-exact, defines each rounding and
generates the test cases in ``tests/cases/``. The self-checking testbench ``cjt_reconstructor_tb`` is written from
the specification by an engineer other than the RTL's author. It compares each output beat with the model's and
asserts the valid and ready rules of both streams. Its runs are selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``+test=workload``
     - The sustained run of `Throughput`_, which also gives the activity for power
   * - ``+test=backpressure``
     - Random gaps on ``report_valid`` and random stalls on ``precoder_ready``
   * - ``+test=long_stall``
     - ``precoder_ready`` held low for 300 to 600 cycles at the end of a subband's readout and just after a buffer's
       last read
   * - ``+test=small``
     - One TRP, one layer and one subband, N3 = 1 and N3 = 38, odd T and S, group sequences of 16, 0 and 16 and of 9
       and 7 coefficients, phase sums on odd multiples of 512
   * - ``+test=malformed``
     - Each kind of malformed report, truncated and over-long reports, ``report_first`` inside a report, words
       outside a report
   * - ``+test=apb``
     - Each register, byte strobes, unmapped and misaligned addresses, writes to read-only registers, the interrupt,
       an access in the first cycle after ``apb_presetn`` rises
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic and at its minimum length, with ``precoder_ready`` low in mid-beat, the discarded
       tail of an interrupted report, the restored configuration, a report in the first cycle after ``rst_n`` rises
   * - ``+test=apb_reset``
     - ``apb_presetn`` alone in mid-traffic, with the started report finishing and no new one accepted
   * - ``+test=both_resets``
     - Both resets together from a random start state, at their minimum lengths, and in each cycle of a
       configuration transfer
   * - ``+test=config_change``
     - Register writes during reports, each report finishing on its copy
   * - ``+test=zero_power``
     - A layer whose power is zero. Its coefficients cancel in pairs, each pair on two beams with equal (l, m), one
       basis index, equal amplitudes and phase codes that differ by 8

A lane testbench (``cjt_term_lane_tb``) checks the lane's sine and cosine over all 4,096 phases against the model's
table. A four-state simulation (Icarus) checks that no control output is unknown after reset, and a scan shift
simulation runs through all chains.
