=============
Specification
=============

The CJT reconstructor (``cjt_reconstructor``) turns one UE's multi-TRP Type II CSI report into one precoder for
coherent joint transmission, concatenated over the TRPs and normalized jointly across them. A report covers up to
four TRPs of 32 ports (N1 = N2 = 4, O1 = O2 = 4), up to two layers and up to 19 subbands. The block is hardened flat
on ASAP7 at 1.0 GHz as one level, with 12 term lanes and eight SRAM macros. Its size was planned before the first
synthesis, and `Planned size`_ sets that plan against the signed-off design. The SoC carries two instances, one for
each cell group. A derivative with 16 lanes, ``cjt_reconstructor16``, is described in `Derivative with 16 lanes`_.

The ports, registers and everything else that can be seen from outside the block are given in the Interface
description. This document describes how the block produces them.


Data flow
=========

A report arrives as 64-bit words on the report stream from the UCI decoder and is stored whole in one of two report
queues. While one report is processed, the next one fills the other queue. The unpacker parses and checks the stored
report, expands its amplitude and phase codes, and loads the coefficients of one (TRP, layer, polarization) group at
a time into the term lanes. The basis builder writes the frequency-basis phases of every (TRP, layer, subband) of the
report into that TRP's basis table while the report is parsed.

The lanes produce one port per cycle. Each lane holds one nonzero coefficient and forms its term for the current
port, and the reduction tree sums the terms of all lanes into the port's 16-bit I/Q value. The port is written to the
current subband buffer, and its squared magnitude is added to the power of the current (subband, layer). When a
layer's power is complete, the normalizer takes its reciprocal square root. When a subband is complete, the
normalizer reads the buffer back, scales each port to 12-bit I/Q and sends two ports per beat on the precoder stream
to the weight loader. The two subband buffers alternate, so the lanes fill one subband while the normalizer reads out
the previous one.

Ports are issued in this order, from the outer to the inner loop: subband, layer, TRP, polarization and port within
the polarization (16). A (TRP, layer, polarization) group therefore lasts 16 cycles, or 32 when it needs two passes.

The lane count is the parameter ``NUM_LANES``, and 12 to 16 are accepted. It was set from the first synthesis to the
value that brings the placed cell count nearest 51,000, counted as signoff's ``placed_cells`` (taps, fill and decap
are not counted). The synthesized netlist had 61,571 cells at 16 lanes, 57,332 at 14 and 52,952 at 12, and placement
adds buffers to each, so ``NUM_LANES`` is 12. Below 16 lanes one polarization can still hold all 16 coefficients of a
TRP and layer, so 13 to 15 lanes would have the same worst case as 12 and are held to the 12-lane cycle bound.


Units
=====

The block has the following units, and `Planned size`_ gives the cells of each.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Report queue
     - Input register, framing, word count, two 128 x 64 1R1W queues used in turn
   * - Unpacker
     - Field extraction, checks, amplitude and phase expansion, coefficient store, lane loading
   * - Basis builder
     - Basis phases of each TRP, layer, subband and basis index into the TRP's basis table
   * - Phase broadcast
     - Registered 4:1 table select and a register in each lane quadrant
   * - Term lanes (12)
     - Spatial phase, phase sum, 10-bit sine and cosine, amplitude multiply
   * - Reduction tree
     - Quadrant sums, central sum, second-pass add, rounding to 16-bit I/Q
   * - Power accumulator
     - Squared magnitude and one-cycle 40-bit accumulator
   * - Normalizer
     - Reciprocal square root, scale entries, readout, scaling, rounding and saturation, output packing, skid buffer
   * - Sequencer
     - Loop counters, lane passes, buffer alternation, stalls
   * - APB registers
     - APB4 slave, registers, configuration transfer, event crossings, interrupt
   * - Reset synchronizers
     - One for each reset port in its own domain

Planned size
------------

The planned size is the freeze netlist counted unit by unit, with the cells that the layout adds counted apart. The
freeze netlist is the synthesized netlist of the RTL signed off at commit 7996167, with 12 lanes. Synthesis maps
every module on its own and flattens the design only after mapping, so ``scripts/unit_cells.tcl`` runs the synthesis
script up to its flattening step and counts the cells of each module there. The planned figures are the estimates
that were made before the first synthesis, with the lanes taken at 12.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Planned (estimate)
     - Cells
     - Flip-flops
   * - Report queue
     - 700
     - 765
     - 132
   * - Unpacker
     - 3,500
     - 4,505
     - 525
   * - Basis builder
     - 2,000
     - 2,239
     - 258
   * - Phase broadcast
     - 500
     - 938
     - 284
   * - Term lanes (12)
     - 18,600
     - 27,860
     - 2,992
   * - Reduction tree
     - 3,200
     - 3,390
     - 282
   * - Power accumulator
     - 1,800
     - 3,930
     - 251
   * - Port position carried beside the lanes
     - \-
     - 357
     - 173
   * - Normalizer
     - 4,500
     - 9,705
     - 941
   * - Sequencer
     - 800
     - 379
     - 64
   * - APB registers
     - 1,500
     - 1,069
     - 182
   * - Reset synchronizers and top level
     - \-
     - 16
     - 4
   * - All units
     - 37,100
     - 55,153
     - 6,088
   * - Synthesized netlist, after flattening
     - 37,100
     - 55,014
     - 6,088

Flattening then removes 139 cells that drive nothing once the module boundaries are gone (138 tie cells and one
gate). No logic is shared between units.

The layout removes most of the buffers of synthesis and adds buffers for the ports, the clock tree, hold and the
repair of timing and slew, for which 15% was planned in all. The placed count is signoff's ``placed_cells``, which
leaves out taps, fill and decap but counts tie cells. The hold buffers and the placed count come from the record of
the signed-off run. The other rows are read from a rebuild of the same netlist through global route with the fixed
outline, which gave the same hold buffers and the same placed count.

.. Each later full run adds a column, named by its commit.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cells
     - Planned (estimate)
     - Commit 7996167, signed off
     - Commit 95a0c73, signed off
   * - Synthesized netlist
     - 37,100
     - 55,014
     - 55,014
   * - Synthesis buffers removed by timing-driven global placement
     - \-
     - -3,163
     - -3,163
   * - Tie cells, one for each constant input (3,954 in place of 115)
     - \-
     - +3,839
     - +3,839
   * - Port buffers
     - \-
     - +209
     - +209
   * - Buffers of timing, slew and fanout repair, 271 of them on ``scan_enable``
     - \-
     - +1,245
     - +1,263
   * - Clock tree buffers and inverters, with the gate balance buffers
     - \-
     - +1,284
     - +1,316
   * - Hold buffers after the clock tree
     - \-
     - +4,024
     - +995
   * - Hold buffers at global route, in two repairs
     - \-
     - +2,557
     - +13
   * - Hold buffers of the ECO stage
     - \-
     - \-
     - +2
   * - All layout changes
     - +5,565 (15%)
     - +9,995 (18.2%)
     - +4,474 (8.1%)
   * - Placed cells
     - 42,665
     - 65,009
     - 59,488

The column of commit 95a0c73 counts the checkpoints of its full run (``make signoff`` with ``--record``), and its
placed count is signoff's.

The block was planned at about 51,000 placed cells (estimate), and the lane count was set to bring the design nearest
that figure. At 12 lanes the planned figures give 42,665. The design of commit 95a0c73 has 16,823 cells more than
that: the units have 17,914 more than planned, and the layout adds 1,091 fewer. Three units are larger than planned:

- Lanes 4 to 11 have 2,285 or 2,286 cells each, and lanes 0 to 3 have 2,393 to 2,395 because they also hold the
  second-pass coefficients. Each lane was planned at 1,550. The octant table (513 entries of 18 bits, read through a
  tree of 2:1 selections) alone takes 808 cells, the sine and cosine multipliers 598, and the active and shadow
  coefficients with stages 3 to 7 take 234 flip-flops, or 280 in lanes 0 to 3.
- The normalizer has 9,705 cells against 4,500. The reciprocal square root takes 3,339 of them, the I and Q scaling
  multipliers (18 by 16 bits) 1,514 each, and the scale entries, readout pipeline, skid buffer and output registers
  the rest, with 737 flip-flops.
- The power accumulator has 3,930 cells against 1,800. The two squares in carry-save form take 949 each, and their
  sum with the 40-bit accumulator and the held power takes the rest.

The unpacker and the phase broadcast are also larger than planned, and the sequencer and the APB registers are
smaller. In the layout, the tie cells are the largest addition, because the resizer gives every constant input its
own tie cell. The 6,581 hold buffers of commit 7996167 sat mainly on scan hops between flip-flops on different clock
leaves; with the chain order along the tree and the gate balance of `Clock tree`_ the layout needs 1,010.

These figures replace the estimates. Every unit carries only its specified function, and no cell is added to reach
a size. The placed count of commit 95a0c73 is 58% of the specification's limit of 102,000 cells.

Report queue
------------

The report queue takes words into an input register, frames reports by ``report_first`` and ``report_last``, counts
their words and writes each report into one of two 128 x 64 queues. The longest legal report has 24 words (see
`Report format`_), so a queue holds any legal report. When a report's first word is accepted, the last configuration
word received by the core is copied into the configuration copy of that report's queue, and the units work on that
copy while they handle the report.

``report_ready`` comes from a register and is forced to 0 while ``core_rst`` is asserted, so no word is accepted in
the first cycle of a reset either. When no report can start (the enable is 0, no configuration word has arrived, or
both queues are busy), the ready register is set only for a presented word without ``report_first``, one cycle after
it is presented. Discarded words, and words of a report received in that state, are therefore taken at half rate, and
a first word, including one that interrupts a report, waits until a report can start.

The queue of a report, its configuration copy and its slot in the basis tables are freed together when the report's
last output beat is accepted, or when the report is dropped as malformed. At most two reports are alive, one in each
queue, and the queue index is the report's slot in the basis tables. A report is offered to the unpacker only when it
is complete, and reports are offered in the order in which they were completed.

Unpacker
--------

The unpacker reads a complete report from its queue, extracts the fields of `Report format`_ and applies the checks
of `Malformed reports`_. A report longer than 24 words is dropped at its first check, before any field is read. A
malformed report is dropped before any of its beats is sent. The unpacker expands the amplitude codes through a
128-entry table and the phase codes to 12-bit phases, and passes each TRP's offsets and basis indices to the basis
builder.

The expanded coefficients are written back into the upper words of the report's own queue (see `Memories`_). The
input side never writes a queue whose report is complete, so the unpacker is the only writer of those words. The
parse of a full report takes about 350 cycles, and the first port is issued about 370 cycles after the report's last
word has arrived (``+test=workload``). In back-to-back operation this time is hidden behind the previous report.

For each group the lane loader reads the TRP word and the coefficient words and loads the lanes' shadow coefficients,
two a cycle, while the previous group runs. Coefficient j of a group goes to lane j on the first pass when j <
``NUM_LANES``, and otherwise to lane j - ``NUM_LANES`` on the second pass. A load waits until the previous group has
been taken by the sequencer and the lanes report that the shadow is free, which is when no swap is in flight. A group
of 16 coefficients is loaded within the 16 cycles of the group before it.

Basis builder
-------------

For each TRP n, layer v, subband t and basis index f, the builder computes the basis phase B(n, v, t, f) of
`Phases`_ and writes the four phases of (n, v, t) as one word into TRP n's table, at address {slot, layer, subband}.
For each (TRP, layer) it divides 4096 (k\ :sub:`f` + d\ :sub:`n`) by N3 for all four basis indices in 18 cycles and
then writes one subband a cycle, stepping quotient and remainder. The unpacker does not offer a report to the lane
loader until the builder has written all of its entries, so every entry is written before its first read. The
builder writes the slot of one report while the lanes read the other slot.

Phase broadcast
---------------

Only the current TRP's table is read. A registered 4:1 select beside the tables picks that table's word, and a
register in each of the four lane quadrants takes the 48-bit word from there. The four quadrant registers are kept
apart in synthesis. Each lane takes the phase of its own basis index f.

Term lane
---------

A lane holds an active and a shadow coefficient, each with a valid bit, an 8-bit amplitude, a 4-bit phase code, the
beam (l and m, 4 bits each) and the 2-bit basis index f. Lanes 0 to 15 - ``NUM_LANES`` (0 to 3 with 12 lanes) also hold
an active and a shadow coefficient for the second pass.

The first port of each group is marked as a swap. In its phase sum (cycle 3) it reads the shadow directly, and the
shadow is copied to the active coefficient at the end of that cycle, so later ports read the active copy. The ports of
the old group that are still in the lane (stages 4 to 7) carry their own valid bit and amplitude, each stage is
clocked only for a valid port, and the output is zero when no valid port leaves the lane.

For port (n1, n2) the lane forms the spatial phase, adds the coefficient phase and the basis phase of its f, and
looks up the sine and cosine in the octant table of `Sine and cosine`_. Only the top four bits of the phase sum take
part in the addition, because the spatial and coefficient phases are whole sixteenths of a turn. The table has 513
entries of 18 bits (the sine and cosine of angles 0 to 512, a 9-bit magnitude each). Entry 512 (45 degrees) is needed
because the odd octants fold to 512 - r. The amplitude multiply forms an unsigned 17-bit product in carry-save form,
and the carry-propagate add follows in the next cycle. A negative term leaves the lane as the ones' complement of its
magnitude together with a negative bit (18 bits and 1 bit each for I and Q), and the quadrant adder adds the bit.

Reduction tree and power accumulator
------------------------------------

Each quadrant adds the terms and negative bits of its lanes (lanes j, j + 4, j + 8 and j + 12 in quadrant j), and
quadrant 0 adds the rounding constant 32 on the first pass of a port. The carry-propagate add of each quadrant is
split at bit 10, and the carry out of the lower part is sent on with the sum. Each quadrant therefore drives a 42-bit
bus to the center (20 bits and a carry for each of I and Q). The center compresses the four quadrants and their
carries in carry-save form and registers the result. For a two-pass port the registered first pass is compressed
together with the second pass in the next cycle. The carry-propagate add then gives the 22-bit sums, and bits 21 to 6
are the rounded 16-bit port, which is registered for the subband-buffer write.

The squares are compressed in carry-save form in one cycle, and their sum is added in the next. The 40-bit
accumulator adds one square per cycle, with its input and output registered and one 40-bit adder on its feedback
path. The first port of a (subband, layer) starts the accumulator from zero. When the last port is accumulated, the
power is copied to a held register for the normalizer, so the accumulator can start the next layer at once.

Normalizer
----------

The normalizer has four scale entries, one for each (subband buffer, layer). Each holds the mantissa Y and the shift
sh. The reciprocal square root of a layer starts in the cycle in which its power arrives (``power_valid``). It uses a
48-entry seed table and two Newton steps on one shared two-stage multiplier, takes 21 cycles, and its scale entry can
be used 22 cycles after ``power_valid``. A zero power gives a root of 0, so every port of that layer is sent as 0.

The readout of a buffer starts in the cycle after the subband's last write lands, if the entry of layer 0 is ready.
In a full subband it always is, because layer 0 completes 128 ports before the end of the subband. The reads of layer
1 wait for their own entry in the same way. The readout reads one 32-bit port per cycle, multiplies I and Q by the
layer's Y, shifts, rounds and saturates to 12 bits, packs two ports per beat with their position and sends the beats
through a skid buffer to the output registers. The first beat of a subband is on ``precoder_valid`` 8 cycles after
its first read. While the skid buffer is full, the whole readout holds.

A buffer and its two scale entries are released together in the cycle after the buffer's last port has entered the
product register, which is 4 cycles after its last read when the readout does not hold. A long stall on the precoder
stream therefore cannot mix the scales of two subbands. The report's completion (``report_done``) is registered in
the cycle after its last beat is accepted.

Sequencer
---------

The sequencer runs the loop counters in issue order, issues each port with its table address and lane control, and
issues a second pass in the next cycle when the port's polarization holds more nonzero coefficients than there are
lanes. It marks the first port of each group as a swap. A group starts when the lane loader offers it and, at the
start of a subband, when the next subband buffer is free. It also tells the normalizer which buffer, subband, TRP
count, layer count and report slot each subband uses.

APB registers
-------------

The APB4 slave holds the registers of the Interface description. It sends the configuration word to the core, takes
the status events from the core into the APB domain and drives ``apb_irq``. The crossings are described in
`Crossings`_. Release 1.1 also refuses unprivileged writes, as described in `Release 1.1`_.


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

A malformed report is dropped at most 1,000 ``clk`` cycles after its last word, or after every earlier report has
sent its last beat or been dropped, whichever is later.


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
polarization. Output port q carries the weight of CSI-RS port 16 pol + 4 n1 + n2 of its TRP, because TS 38.214
(clause 5.2.2.2.1) runs n2 fastest, and your weight loader must map this order. The power of (subband t, layer v) is
the sum of port_I^2 + port_Q^2 over the 32 ports of each of the T TRPs.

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

The scale entry is (Y, sh). For P = 0 the root is 0, so each port of that (subband, layer) is sent as 0.
STATUS.zero_power is set when the normalizer finds the power zero, before the layer's beats are sent.

Output ports
------------

Each output value is

::

   s = 25 - sh / 2
   w = sat12((port * Y + 2^(s-1)) >> s)

for I and Q alike, where sat12 clamps to -2048 to 2047. X / 2^18 is the power's mantissa in [0.25, 1), and Y / 2^16
approximates its reciprocal square root. The shift s = 16 + (20 - sh / 2) - 11 takes out the 16 fraction bits of Y
and the square root of the power's exponent, and keeps a gain of 2^11. The 12-bit ports of one (subband, layer) then
have a total power of about 2^22, so a component reaches 2047 only when nearly all of a layer's power lies in one
port component. The beams of a TRP need not be orthogonal, and a legal report can put two thirds of the power on one
port (the case "two thirds of the power on one port" in ``+test=small`` peaks at 1,658), so a larger gain would clip
legal reports. Saturation stays as a guard.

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
table address together with the port index and the lane control in cycle 0. A stage registers its result at the end
of its cycle, and the pipeline from cycle 0 to cycle 13 never holds.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0
     - Basis-table address and read enable registered (only the current TRP's table is read)
   * - 1
     - SRAM read (218 ps at typical), 4:1 table select, phase word registered beside the tables
   * - 2
     - Phase word registered in each lane quadrant
   * - 3
     - Lane phase sum. A swap-marked port reads the shadow, and the shadow is copied to the active coefficient at the
       end of the cycle
   * - 4
     - Octant fold and table lookup
   * - 5
     - Exchange of sine and cosine, signs restored
   * - 6
     - Amplitude multiply, carry-save product registered
   * - 7
     - Carry-propagate add, lane term registered in ones' complement with its negative bit
   * - 8
     - Quadrant sum with the negative bits (and the rounding constant in quadrant 0), add split at bit 10
   * - 9
     - Central carry-save sum, with the held first pass of a two-pass port
   * - 10
     - Carry-propagate add, 6 bits dropped, port registered for the subband-buffer write
   * - 11
     - Subband-buffer write, which lands at the end of the cycle, and the squares in carry-save form
   * - 12
     - Sum of the two squares
   * - 13
     - 40-bit accumulate, a single cycle including its feedback
   * - 14
     - ``power_valid`` pulses after the last port of a (subband, layer)

At most 16 cycles may pass from a port's basis-table read to its squared magnitude in the accumulator. The count
starts in the cycle in which the table address is registered (cycle 0) and ends in the cycle in which the accumulator
register takes the port's square (cycle 13). A two-pass port counts from its first pass, and its second pass is
issued one cycle later, so it is accumulated in cycle 14 and its ``power_valid`` pulses in cycle 15. At most two
stages can therefore be added. The RTL asserts the bound (``a_port_latency`` in ``cjt_reconstructor``) from the first
pass of the last port of each (subband, layer) to its ``power_valid``, which must come by cycle 17. Because the
pipeline never holds, that port stands for every port.


Throughput
==========

A full report has 4 TRPs x 2 layers x 32 ports x 19 subbands = 4,864 ports, which is 256 issue cycles per subband with
16 lanes. The normalizer reads one port a cycle from the single-port buffer, so the readout of a subband also takes
256 cycles.

A subband buffer is issued into only after its previous contents have been read out completely, so that a stall on
the precoder stream cannot let a write overtake a read. From the first issue into a buffer (cycle 0) the buffer is
busy as follows.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - 16 lanes
     - 12 lanes, worst case
   * - Issue of one subband
     - 0 to 255
     - 0 to 383
   * - Last write lands
     - end of 266
     - end of 394
   * - Readout
     - 267 to 522
     - 395 to 650
   * - Buffer free
     - 526
     - 654
   * - Next issue into the buffer
     - 527
     - 655

Two subbands share each buffer cycle, because the other buffer is filled meanwhile. With 16 lanes a buffer returns
after 527 cycles, so a subband takes 263.5 cycles on average and the lanes wait 15 cycles before every second
subband. The sustained run measured 5,014 cycles a report, with 0 to 15 stall cycles a subband and 7.4 on average
(``+test=workload`` on the 16-lane RTL of commit e822340), against the limit of 6,400.

With 12 lanes the worst case puts all 16 coefficients of each TRP and layer in one polarization, so half of the ports
take two passes and a subband takes 8 x (16 x 2 + 16) = 384 issue cycles. A buffer returns after 655 of the 768
cycles that two subbands take, so the readout never holds the lanes and a report takes 19 x 384 = 7,296 cycles. The
sustained run measured exactly that, 7,296 cycles against the limit of 8,200, with no stall cycle in any of its 75
subbands (``+test=workload`` in the signed-off run of commit 7996167). The same limit holds for 13 to 15 lanes.

The start-up work of a report (queue fill, checks, basis entries, first group) overlaps the previous report, because
the next report fills the other queue and is parsed while the previous one is issued.

The throughput figure is the largest interval, in core cycles, between the last output beats of consecutive reports
in the sustained testbench run (``+test=workload``). That run sends four full reports back to back with the precoder
stream always ready and 16 nonzero coefficients per TRP and layer, one of them with all 16 in one polarization. It
prints the figure as ``FIGURE report_cycles N``, together with the lane count and the stall cycles of each subband.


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
     - One report and its expanded coefficients, see below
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

A report queue holds the report's words from address 0 and, once it is parsed, the unpacker's expanded form in its
upper words.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Address
     - Written by
     - Contents
   * - 0 to 23
     - report input
     - Report words in arrival order (a longer report fills up to 127 and is dropped)
   * - 24 + n
     - unpacker
     - TRP n: the four beams (l, m) in bits 31:0, and the coefficient counts of (layer, polarization) 0 to 3,
       5 bits each, in bits 51:32
   * - 64 + {n, v, pol, word}
     - unpacker
     - Four coefficients of TRP n, layer v and polarization pol, 16 bits each as {amplitude 8, phase code 4, beam 2,
       f 2}, coefficient 4 x word + k in bits 16k + 15 to 16k

Each macro sits behind a wrapper with the kit's pin names (``cjt_regfile_128x64`` and ``cjt_subband_ram``). The
wrapper drives each macro clock pin through a clock gate, enabled only on an access of that port, because the
Liberty views charge 1.345 pJ on each clock edge (2.69 mW for each clock pin at 1 GHz if it ran freely). Read data
is registered by the macro at the rising edge of the read clock when the read is enabled, appears in the next cycle
and holds until the next read. A subband buffer is written by the tree and read by the normalizer. The two never
access the same buffer in one cycle, because a buffer is read only after its last write and written again only after
its last read.

The kit ships no usable simulation model for these macros, so the project provides models named and pinned as the
kit's macros. A write stores the data under the bit mask (``fakeregfile``) or whole (``fakeram7``), and the memories
start unknown in simulation. The Liberty views are typical only, so the macros carry the 10% derate of the typical
view at all corners, and the figures that rest on them are estimates. All macro pins are on one long edge, on M4, and
the macros obstruct M1 to M4. In R0 the pins face west. Only R0 and MY are used, to keep M4 horizontal.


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
whose test enable is ``scan_enable``. The netlist has 106 gates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Unit
     - Gates
     - Open for
   * - Each term lane
     - 7
     - A load into the shadow, a swap into the active copy, and a valid port entering each of stages 3 to 7 (the
       output stage also for the cycle after, to clear)
   * - Lanes 0 to 3
     - 1 more
     - A load into the second-pass shadow
   * - Normalizer
     - 2
     - The root and scale entries while a root is taken, and the readout while it holds a port and is not held
   * - Unpacker, basis builder
     - 1 each
     - While the unit has work
   * - SRAM clock pins
     - 14
     - Each access of that port (two pins on each register file, one on each subband buffer)

The valid bits of the lanes, the buffer state and the port registers (the report input register and
``report_ready``, the precoder data, valid and last, and the output skid buffer) are on the free-running clock, so
that the port registers are clocked near the mean arrival of the tree. ``core_rst`` is ORed into the enable of every
gate in front of a register, so that each register sees its synchronous reset.

Clock tree
----------

The skew of ``clk``, the spread of insertion delay over its flip-flops, must be at most 50 ps at SS and 30 ps at FF
on the extracted layout. The targets come from the two timing budgets:

* Setup. The worst register path of the placed design has 72.7 ps of slack at SS with an ideal clock (placement of
  the freeze netlist). A skew of 50 ps, 5% of the period, leaves about 20 ps of it for the OCV derate on the parts
  of the tree that two registers do not share, and for the change from estimated to extracted wires.
* Hold. Delays at FF are about 0.6 of those at SS, so the same tree gives 30 ps there. A register path without
  logic has 13.4 ps of hold slack at FF before skew (28.3 ps from clock to ``QN`` of ``SDFHx1``, less 4.9 ps of hold
  time and the 10 ps hold uncertainty). Such paths are kept on one clock leaf, where the skew is a few ps, by the
  scan order of `Modes`_. Paths between leaves carry logic, and the hold buffers that they need grow with the skew.

``scripts/clock_tree.tcl`` measures the skew at SS and FF in ``make signoff`` and fails above the target. In the
full run of commit 95a0c73 it measured 35.0 ps at SS (insertion 259.4 to 294.4 ps) and 18.8 ps at FF (151.0 to
169.8 ps), against 75.6 and 45.8 ps for the tree of commit 7996167. Signoff's own ``clocks`` figures of that run
are a skew of 31.0 ps and a latency of 343.0 ps at SS, with port registers within 13.3 ps of the mean.

Those script figures were read without the extracted wires, and that is why signoff's latency lay about 68 ps above
the script's mean insertion of 274.5 ps. ``extract_parasitics`` fills only the database, so the timer saw no
extracted wire (60,072 unannotated drivers). The script now writes its extraction to a SPEF and reads it back, which
adds 92.6 ps to the late arrival at SS. Signoff's latency is the mean over the flip-flops of the point midway between
the early and the late arrival, 24.1 ps below the late mean. The script prints this figure as ``clock latency
(flip-flop mean of early and late arrival)`` beside the late insertion. On the layout of release 1.0 it gives the
following (run record Hand-off views for release 1.1, section Clock latency).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk`` on the release 1.0 layout
     - SS
     - FF
     - Signoff at SS, release 1.0
   * - Late insertion, mean
     - 367.1 ps
     - \-
     - \-
   * - Clock latency
     - 343.0 ps
     - 205.2 ps
     - 343.0 ps
   * - Skew (target 50 ps at SS, 30 ps at FF)
     - 34.7 ps
     - 22.7 ps
     - 31.0 ps
   * - Port registers around the mean
     - -13.9 to +14.6 ps
     - -9.0 to +10.2 ps
     - 13.3 ps (farthest)

The latency of ``apb_pclk`` is 83.8 ps at SS and 48.3 ps at FF, also equal to signoff's. The port register spread now
equals that of the hand-off port budget reports.

The tree is built in LVT from ``BUFx12_ASAP7_75t_L`` with the builder's sink clustering, its wires estimated on M5.
The builder gives the 106 clock gates a tree of their own and each gated net a subtree, and balances these against
the tree of the ungated flip-flops only coarsely. In a rebuild of the freeze netlist, the flip-flops behind
different gates arrived from 60 ps before to 30 ps after the ungated ones at SS (placement estimate), while the
flip-flops behind one gate lay within 5 ps. The flow therefore balances the gates after the tree is built
(``flow/gate_balance.tcl``). It measures the mean arrival of the flip-flops behind each gate at SS, puts a
``BUFx2_ASAP7_75t_L`` ahead of the clock pin of each gate whose group is more than 6 ps early against the ungated
flip-flops, upsizes the gate of each group that is more than 6 ps late (to ``ICGx2`` and then ``ICGx3``), and
repeats until no group changes. The 14 gates of the SRAM clock pins are ``ICGx4_ASAP7_75t_L`` and are not balanced,
since no register sits behind them.

Crossings
---------

A crossing between ``clk`` and ``apb_pclk`` is either a two-stage synchronizer (``cjt_sync``) on a level that is
stable for many destination cycles, or a four-phase request and acknowledge handshake (``cjt_handshake_crossing``)
whose data is held by the source until the acknowledge returns.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Direction
     - Scheme
   * - Configuration word
     - APB to core
     - Handshake requested by the APB side after its reset, after a write to CTRL or CONFIG, and while the core has
       no word (``cjt_config_crossing``)
   * - Configuration valid
     - core to APB
     - ``cfg_valid`` level, synchronized. It is 0 from a reset of either domain until a word has arrived
   * - Status events
     - core to APB
     - Pending counts and flags in the core, carried by a handshake (``cjt_event_crossing``)
   * - Busy
     - core to APB
     - Registered in the core, then synchronized
   * - ``rst_n``
     - port to ``clk``
     - Reset synchronizer (``cjt_reset_sync``)
   * - ``apb_presetn``
     - port to ``apb_pclk`` and ``clk``
     - One reset synchronizer in each domain

The receiving side of a handshake acknowledges every request while it is in reset, so a transfer in flight is dropped,
and it takes only a request that rises after its reset has ended. The configuration receiver is reset by ``core_rst``
and by the core's own synchronized copy of ``apb_presetn``. That copy clears the core's word within 4 ``clk`` cycles
of the fall of ``apb_presetn``, before the APB domain's internal reset can change the held word, which relies on
``clk`` running at least about 4 times as fast as ``apb_pclk`` and on the wire from ``apb_presetn`` to that copy's
first stage taking at most one ``clk`` period: the func SDC bounds it so, as it bounds ``rst_n``'s, and gives the
wire to the APB domain's first stage one ``apb_pclk`` period. The same copy clears the core's pending events. The
event sender keeps a transfer that is in flight when ``core_rst`` begins, so that its data stays still until it is
acknowledged. The pending counts saturate at 255 events, well above the about 66 events of one kind that can occur in
a handshake round trip. The times at the registers are given in the Interface description.

Resets
------

No flip-flop has an asynchronous reset, because ASAP7's scan flip-flop has none. Each reset port passes through a
two-stage synchronizer in its domain that synchronizes both assertion and release, and the output of the second
stage is the domain's synchronous reset (``core_rst`` in the ``clk`` domain and ``apb_rst`` in the ``apb_pclk``
domain). Because assertion is synchronized too, the flip-flops of a domain enter reset at the same edge. In
``scan_mode`` the synchronizers are bypassed and the internal resets follow the ports.

A core reset alone clears the whole core domain, abandons all reports and leaves the APB registers as they are.
After it, the core requests the configuration word again and accepts no report until a word has arrived. The report
input then discards words until one with ``report_first`` arrives.

An APB reset alone returns the registers to their reset values and sends the configuration word again, now with the
enable cleared. The core drops its word within 4 ``clk`` cycles, so no new report is accepted, while reports that have
started are received whole and finish on their configuration copies. When both resets are asserted, both domains
clear, and the configuration word is sent once both are out of reset.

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

In ``shift`` all 6,088 flip-flops are on scan chains, 5,965 on ``clk`` and 123 on ``apb_pclk``. Each clock domain
has separate chains, so no chain needs a lockup latch.

The committed ``shift`` SDC holds ``scan_enable`` at 1 at its port, which also holds the ``SE`` pin of every clock
gate. The kit's ICG view has a conditional clock arc that is then always true, and OpenSTA turns off the plain arc
beside it, so only the falling edge passes the gate and the flip-flops behind the 106 gates are left unclocked.
Signoff times them. From release 1.1 the hand-off ``shift`` SDC holds the ``SE`` pins of the scan flip-flops at 1
instead (Integration notes, section Scan).

=========  ==============  ==================  ===================  ==============
Chain      Clock           Scan in             Scan out             Flip-flops
=========  ==============  ==================  ===================  ==============
0 to 5     ``clk``         ``scan_in[5:0]``    ``scan_out[5:0]``    853 each
6          ``clk``         ``scan_in[6]``      ``scan_out[6]``      847
7          ``apb_pclk``    ``scan_in[7]``      ``scan_out[7]``      123
=========  ==============  ==================  ===================  ==============

ASAP7's scan flip-flop has only an inverted output, so the data inverts at each stage of a chain. The RTL ties
``scan_out`` low, and the flow replaces the flip-flops with scan flip-flops after synthesis.

The chain order is set once the clock tree is built, ahead of the timing repair that follows it. The ``clk``
flip-flops are listed in the order of a depth-first walk of the tree, which visits the subtrees of later mean clock
arrival first and takes the flip-flops of one leaf in nearest-neighbour order. The list is cut into seven chains of
853 flip-flops, the last one shorter. The ``apb_pclk`` flip-flops are ordered in the same way and form chain 7. A
synchronizer's first stage that falls at either end of a chain is swapped with the nearest other flip-flop of the
chain, so no chain begins or ends on one.

The order follows the tree because of hold at FF. A hop between two flip-flops on one clock leaf keeps about 13 ps
of hold slack at FF. On a hop between leaves the capturing flip-flop can be clocked later than the launching one,
and the hop then needs hold buffers. In tree order most hops stay on one leaf, and a hop between leaves goes to a
leaf that is clocked earlier. In rebuilds of the netlist of commit 7996167, the order by location needed 2,161 hold
buffers on scan hops alone after the tree (4,071 by the end of global route), and the tree order needed 16.

Placement stitches a first order by location, so that the timing-driven global placement sees the scan wires.
After the initial placement the ``clk`` flip-flops are split by position into seven vertical stripes, and each chain
runs as a serpentine through 10 um columns of its stripe. The order after the tree replaces this one.


Floorplan
=========

Outline
-------

The outline was derived once, at RTL freeze, for 45% utilization and a core of 1.4 to 1. Utilization is counted as
standard-cell and macro area over the core area less the keep-out. The areas are those of the freeze netlist after
scan replacement (the RTL of commit 7996167), as the floorplan stage reports them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells after scan replacement
     - 7,784.6 um\ :sup:`2`
   * - Six ``fakeregfile_128x64`` (8.36 x 33.6 um) and two ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 2,387.6 um\ :sup:`2`
   * - Keep-out inside the core, (18 - 2.16)\ :sup:`2`
     - 250.9 um\ :sup:`2`
   * - Core, 10,172.2 / 0.45 + 250.9
     - 22,856 um\ :sup:`2`
   * - Core height, sqrt(22,856 / 1.4) = 127.77 um rounded to 473 rows of 0.27 um
     - 127.710 um
   * - Core width, 1.4 x 127.71 um, which is exactly 3,311 sites of 0.054 um
     - 178.794 um
   * - Die, with a margin of 2.16 um on each side
     - 183.114 x 132.030 um (24,176.5 um\ :sup:`2`)
   * - Utilization, 10,172.2 / (178.794 x 127.71 - 250.9)
     - 45.04%

The flow takes this outline as fixed. Its settings hold 3,311 sites by 473 rows inside a margin of 2.16 um
(``core_sites``, ``core_rows`` and ``core_margin``), so a later netlist changes the utilization and not the outline.
The floorplan stage and the outline check report the utilization over this fixed core. The specification's limit on
the die area is 24,177 um\ :sup:`2`.

The keep-out is 18 x 18 um in the northeast corner of the die, from (165.114, 114.030) to (183.114, 132.030) um, so the
core loses only the part of it inside the margin. It is a placement blockage with routing obstructions on M1 to M7, and
the rows under it are cut. Rows under each macro are cut with a halo of 2 um.

Placement
---------

The data flow runs from west to east, so the report queues and the unpacker are placed at the west edge, the lanes and
the tree in the center, and the normalizer and the subband buffers toward the east. Macro positions are lower-left
corners in die coordinates. Macro rows step by 2.16 um from the core origin, which is 8 cell rows and 45 M4 tracks, so
that the SRAM pins on M4 land on track. The macro script finds the macros by query.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Place
   * - Report queues
     - At the west edge, (2.16, 95.04) and (2.16, 2.16) um, MY so that their pins face east
   * - Report pins
     - West edge, between the two report queues
   * - Basis tables
     - Along the north edge at y = 95.04 um, centered on the core width, at x = 60.804, 83.214, 91.584 and
       113.994 um, MY, R0, MY, R0. Tables 0 and 1 face a shared pin channel of 14.05 um, as do tables 2 and 3.
       Tables 1 and 2 stand back to back, 0.010 um apart
   * - Lanes
     - The center, four quadrants, each with a quadrant adder
   * - Reduction tree
     - The center of the lane array, then the squares and the accumulator toward the east
   * - Normalizer
     - Between the tree and the subband buffers
   * - Subband buffers
     - A column 35 um from the east edge of the core (rounded to the site grid), at (145.962, 2.16) and
       (145.962, 45.36) um with a closed 1.2 um gap between them, R0 with pins facing west toward the tree and the
       normalizer
   * - Output registers, skid buffer
     - The strip east of the subband buffers, at the precoder pins
   * - Unpacker
     - West, beside the report queues
   * - Basis builder
     - North, beside the basis tables
   * - APB registers, synchronizers
     - South, near the APB and scan pins

The north macro row is the highest 2.16 um step that keeps a register file inside the core (129.87 - 33.6 = 96.27 um,
rounded down to 95.04 um). Rows under 14 um beside a macro get no taps, so each channel between macros is either at
least 14 um wide or closed. A channel is set to 260 sites (14.04 um), and the group of four tables and two channels
(4 x 8.36 + 2 x 14.04 = 61.52 um) is centered on the core. The 8.36 um macro width is not a whole number of sites,
and each table position is rounded up to the site grid, so the channels become 14.05 um and tables 1 and 2 stand
0.010 um apart. The group ends at x = 122.354 um, well west of the keep-out. The subband buffer column reaches
y = 87.36 um, 26.67 um below the keep-out, and the strip east of it is 180.954 - 154.322 = 26.6 um wide, wide enough
to take taps.

The lane-to-tree wiring is 38 bits from each lane (two 18-bit terms and their negative bits). The quadrant adders cut
it to four 42-bit buses into the center.

Pins
----

Pins are placed by the pin script in a region of each edge, on M4 on the west and east edges and on M5 on the south
edge, at least two tracks apart. The north edge and the part of the east edge beside the keep-out take no pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Region
   * - West
     - Report input (64 data, valid, ready, first, last)
     - 68
     - y = 37.76 to 93.04 um, 2 um clear of the report queues, 0.81 um a pin
   * - East
     - Precoder output (64 data, valid, ready, last)
     - 67
     - y = 0 to 112.03 um, 2 um below the keep-out, 1.67 um a pin
   * - South
     - APB (91 with its clock and reset), scan (18), ``clk`` and ``rst_n``
     - 111
     - The whole edge, 183.11 um, 1.65 um a pin
   * - North
     - none
     -
     -


Power grid
==========

The standard-cell rails run on M1 and M2 along the rows. Straps on every layer from M5 to M9 tie the rails to the M8
and M9 mesh, each layer joined only to the next, and a denser M5 grid over each SRAM ties its M4 supply stripes to the
M6 straps that cross the macro. M1 to M7 carry signals, and M7 is the top signal layer. The supply pins are the M9 straps. The SoC feeds the block at both ends of each M9 strap, which is
harsher than a feed along the whole strap.

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - Layer
     - Direction
     - Use
     - Width and pitch
   * - M1, M2
     - horizontal
     - Rails along the rows
     - 0.018 um, one rail at each row boundary, alternately VDD and VSS (0.54 um pitch for each net)
   * - M5
     - vertical
     - Straps over the core, connected to M2 and M6
     - 0.12 um, VDD and VSS 0.072 um apart, 5.4 um pitch
   * - M5
     - vertical
     - Straps over each SRAM and its 2 um halo, connected to the macro's M4 stripes and to M6
     - 0.12 um, 2.16 um pitch
   * - M6
     - horizontal
     - Straps over the core and the SRAMs, connected to M5 and M7
     - 0.288 um, VDD and VSS 0.096 um apart, 10.8 um pitch
   * - M7
     - vertical
     - Straps, connected to M6 and M8
     - 0.544 um, VDD and VSS 0.256 um apart, 10.8 um pitch
   * - M8
     - horizontal
     - Mesh
     - 1.6 um, VDD and VSS 0.4 um apart, 10.8 um pitch
   * - M9
     - vertical
     - Mesh and supply pins
     - 1.6 um, VDD and VSS 0.4 um apart, 10.8 um pitch

The M9 straps and their pins are kept out of the keep-out, so the four M9 straps in its columns (two VDD and two VSS)
end 1 um below it, at y = 113.03 um, and are fed from the south only. The M6 to M7 and the M8 to M9 vias are given an
explicit cut pitch (0.078 and 0.114 um), because the generator otherwise places the cuts closer than the rule deck
allows. The grid first ran via stacks straight from M5 to M8; the full sign-off run of commit 9c2a70e found their M6
landing pads, as tall as the 1.6 um M8 strap, wider than the deck's 640 nm for M6 (M6.W.2, 174 markers) and V7 cuts at
the pad ends without M7 enclosure (V7.M7.EN.1, 53 markers), so each layer now has straps of its own. Run through the
kit's rule deck on the grid alone (layers V4 to M9 of a layout streamed after the grid stage), the present grid gave
neither marker.

The static IR drop limit is 3% on each rail. The power check adds an assumed 1.5 mW for each SRAM macro (an estimate)
to the SRAM power in the Liberty views, so the straps over each macro are sized for both. With per-access clock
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

The subband buffer column is the densest load, with about 8.4 mW (estimate) in 8.36 x 84 um. In the signed-off run of
commit 7996167 the workload drew 38.6 mW at TT, of it 20.0 mW in the SRAMs, and the static IR drop was 0.84%
(5.9 mV). Both figures are estimates, because they rest on the typical-only SRAM views and the assumed 1.5 mW for
each macro.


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

Each pipeline stage must fit the period at SS with the SRAM's 218 ps clock-to-output plus the 10% derate of the
typical view. Long paths are fixed in the RTL until placed slack at SS, with scan flip-flops, clock gates, OCV and
uncertainty, is within about 50 ps of the period. The known pressure points are the lane outputs into the center,
the 48-bit phase word to each lane, and the one-cycle accumulator.

The routed design of commit 95a0c73, timed by signoff with extracted parasitics, has setup slack of +44.7 ps at SS
and hold slack of +5.0 ps at FF, in ``func`` and ``shift``, with no SLVT cell. The flow repairs input-port hold with
20 ps beyond this SDC's budget (``::input_hold_margin``), because global-route estimates put those paths 16 to 19 ps
better than extraction did, and repairs other hold to 8 ps at global route. The ECO stage after detailed routing
times the routed database as signoff does, one corner a session with the SPEF read ahead of the SDC, and repairs
what still fails. In the run of commit 95a0c73 it mended one endpoint at FF (-0.4 ps) with two hold buffers.


Verification
============

The specification and the Python reference model come first. The model is bit-exact, defines each rounding and
generates the test cases in ``tests/cases/``. The self-checking testbench ``cjt_reconstructor_tb`` is written from
the specification, apart from the RTL. It compares each output beat with the model's and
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
   * - ``+test=privilege``
     - Release 1.1 only. Unprivileged writes that would change every writable bit and W1C bit, and unprivileged
       writes to read-only, unmapped and misaligned addresses, each followed by a read of every register. Reads with
       each ``apb_pprot`` value. Refused CTRL and CONFIG writes, with the same and with other values, each followed
       at once by a privileged CONFIG write and a report that must be accepted at the first ``clk`` edge after the
       idle handshake bound and run on the new configuration. Unprivileged writes in the first cycle after
       ``apb_presetn`` rises

A lane testbench (``cjt_term_lane_tb``) checks the lane's sine and cosine over all 4,096 phases against the model's
table. A four-state simulation (Icarus) checks that no control output is unknown after reset, and a scan shift
simulation runs through all chains.


Release 1.1
===========

Release 1.1 refuses unprivileged APB writes. A write with ``apb_pprot[0]`` = 0 ends with ``apb_pslverr`` = 1, changes
no register or W1C bit and starts no configuration transfer. Privileged writes, reads and the other error cases
behave as in release 1.0 (commit 8c1062a), which ignores ``apb_pprot``, and ``apb_pprot[2:1]`` stay ignored. No
register, port, clock or scan chain is added, so the meaning of ``apb_pprot[0]`` is the only difference at the ports
(Interface description, section Registers).

In the RTL, the error decode of ``cjt_apb_regs`` adds a write with ``apb_pprot[0]`` = 0 to the refused accesses. Every
register write, the W1C clears and the configuration request are enabled only by an access without error, so this
one term reaches all of them.

Build as an ECO
---------------

The change is made as an ECO on the final database of release 1.0. Release 1.0's ``rtl/``, ``tb/``, constraints and
flow scripts stay as they are, so ``make signoff`` still rebuilds and signs off release 1.0, and then makes and
signs off the ECO with ``make eco-signoff``. The RTL and bench
changes are the patches ``eco/privileged_writes_rtl.patch`` and ``eco/privileged_writes_tb.patch``, which
``make eco1-src`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco1/src``.

``make eco1`` synthesizes the patched RTL into ``build/eco1/flow`` and runs ``eco/eco1.tcl`` on release 1.0's
``build/flow/6_final.odb`` in place of detailed routing. Make builds that database first when it is missing or older
than its sources. The result then goes through the release's own ECO stage (``flow/eco.tcl``), final stage, GDS and
views, and the views are written to ``build/eco1/views``. ``make eco-signoff`` runs ``signoff`` with
``signoff/cjt_reconstructor_eco1.toml`` and then the project's checks on the ECO database, with the patched RTL and
benches.

The ECO script takes these steps:

#. ``eco/eco1_cones.py`` reads the synthesized netlist of the patched RTL and finds the registers that
   ``apb_pprot[0]`` reaches through logic. It collects the fan-in cone of each of their D pins back to registers,
   macros and ports.
#. The cone gates are created in release 1.0's database as new cells, and the D pins of those registers are moved
   onto them. The patch adds no register, so every cone source is found by its name.
#. Gates and hold buffers left without loads are removed, working back from the old D nets. A cell driven by a port
   stays, so that every port keeps its buffer.
#. A port that gains its first load gets a ``BUFx4_ASAP7_75t_L``, as the flow gives every other input. Other port
   inputs of the cones are joined to the output of the port's existing buffer, behind its hold buffers.
#. The new cells are placed at the mean position of the pins that they connect and legalized with every existing
   cell locked. The fill is taken out for the legalization and put back by the final stage.
#. The wires of every net whose pins changed are removed, and those nets are routed incrementally. The script fails
   if the router leaves a violation.

The copied cones get no hold buffers from the script. The ECO stage that follows adds them only where signoff's bound
of 0 fails. ``build/eco1/flow/reports/functional_eco.txt`` lists the cone search, every changed cell and the nets
routed again.

ECO targets
-----------

``signoff/cjt_reconstructor_eco1.toml`` includes the same locked limits as release 1.0 and judges the ECO database.
Its ``[frozen]`` table compares that database with release 1.0's and keeps the ports, pins, pin order, outline,
placement and clock tree. The cells that the ECO removes are listed under ``except`` by their exact names, taken from
the change report, with the reason. The size of the ECO is held by these goals:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 200
     - 152 cone gates, 1 port buffer, and up to 2 hold buffers for each of the 22 changed endpoints (197)
   * - ``cells_removed``
     - 100
     - The old cones' gates and the hold buffers on the old D nets. Release 1.0's database and the 22 endpoints fix
       them at 92, and the bound rounds that up
   * - ``cells_moved``
     - 0
     - Every existing cell is locked while the new cells are legalized
   * - ``cells_resized``
     - 10
     - The ECO resizes nothing, and the bound leaves room for the ECO stage's slew and setup repair
   * - ``nets_rerouted``
     - 450
     - The 287 nets whose pins the ECO changes, plus the neighbouring nets that the router moves (signoff counted 381
       in all)

Development run
---------------

The figures of this section come from the ECO development run in ``build/eco1`` at commit f9361de. The release run
(``make signoff THREADS=8 RELEASE=1`` from a clean clone of commit 6a40c7f) repeated every one of them. The cone search
found 22 endpoints, all in ``u_apb_regs``: ``apb_pslverr``, ``enable``, ``irq_enable[3:1]``, ``n3[5:0]``,
``num_subbands[4:0]``, ``num_trp_m1[1:0]``, ``status_flags[3:1]`` and ``u_config_crossing.resend``. Their cones hold
152 gates and 73 sources.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ECO result
     - Count
   * - Cells added
     - 153, the cone gates and ``eco1_apb_pprot_0_buffer``
   * - Cells reconnected
     - 22, the changed registers
   * - Cells removed
     - 92, 77 old cone gates and 15 hold buffers on the old D nets
   * - Cells moved, resized
     - 0, 0
   * - Nets routed by the ECO
     - 287, with 0 router violations
   * - Run time
     - 405 s

The ECO stage found nothing to repair. The table sets its timing against that of the same stage after its repair
in the release run of release 1.0 (commit 8c1062a, ``build/flow/reports/eco.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ECO stage figure
     - Release 1.0, release run
     - Release 1.1, development run
   * - ``func`` setup at SS
     - +44.66 ps
     - +44.65 ps
   * - ``func`` hold at FF
     - +5.03 ps
     - +5.03 ps
   * - ``shift`` hold at SS, at FF
     - +32.45 ps, +9.02 ps
     - +32.45 ps, +9.02 ps
   * - Placed cells
     - 59,488
     - 59,549

The ECO stage times ``shift`` with the committed SDC, in which OpenSTA leaves the flip-flops behind clock gates
unclocked (see `Modes`_), so its ``shift`` figures leave them out. Signoff and the hand-off reports time them.

On the ECO database, signoff's ``frozen`` check passed once the 92 removed cells were listed, with 0 changes to the
ports, pins, pin order, outline and clock tree. Its ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``gatesim``
checks passed. The bench passed all twelve runs (the eleven of release 1.0 and ``+test=privilege``), and the mutant
check caught 96.7% of the mutants (29 of 30, the survivor being equivalent) and 100% of the control mutants.

Verification of release 1.1
---------------------------

Release 1.1's bench is the patched copy in ``build/eco1/src/tb``. It adds ``+test=privilege`` to the runs of
`Verification`_. In the other runs every write is privileged, with ``apb_pprot[2:1]`` drawn at random, and reads
draw all of ``apb_pprot`` at random. The four-state bench makes every access privileged. Release 1.1's sign-off,
project checks and activity run use these copies, and those of release 1.0 keep the locked benches.

A refused write that started a configuration transfer of unchanged values would leave the core's word as it was,
so ``+test=privilege`` looks for the transfer by its delay. A privileged CONFIG write follows each refused CTRL or
CONFIG write at once, and the first word of a report is presented just after the idle handshake bound of the
Interface description (section Configuration). A transfer started by the refused write holds the new word back,
the report then runs on the old configuration, which has another TRP count, and the bench fails. Every register is
read back after each refused write.


Derivative with 16 lanes
========================

``cjt_reconstructor16`` is the block of release 1.1 built with 16 term lanes, for a SoC that needs a full report
within the 16-lane limit of 6,400 cycles (see `Throughput`_). It has the function of release 1.1, privileged writes
included, and the same ports, clocks, modes, corners, port budgets, pin sides, keep-out, SRAMs and number of scan
chains. It is hardened as a level of its own beside release 1.x, with its own settings, sign-off configuration,
limits and views. Only the lane count and what follows from it differ:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.1
     - ``cjt_reconstructor16``
   * - Top module, GDS and LEF cell
     - ``cjt_reconstructor``
     - ``cjt_reconstructor16``
   * - ``NUM_LANES``
     - 12
     - 16
   * - ID register
     - 0x434A540C
     - 0x434A5410
   * - Second pass
     - A port whose polarization holds more than 12 coefficients takes two cycles, and lanes 0 to 3 hold the
       second-pass coefficients
     - None. Every port takes one cycle, and no lane holds second-pass coefficients
   * - Quadrant sums
     - Three terms each
     - Four terms each, with one more carry-save level
   * - Table read to accumulate
     - 13 cycles, 14 for a two-pass port
     - 13 cycles for every port, three below the bound
   * - Cycles per full report
     - At most 8,200
     - At most 6,400
   * - Clock gates
     - 106
     - 130, seven in each lane
   * - Die
     - 183.114 x 132.030 um
     - 194.076 x 139.860 um
   * - Scan chains on ``clk``
     - Seven, 853 flip-flops at most
     - Seven, 955 flip-flops at most

The pipeline of `Pipeline`_ is unchanged. With one pass for every port, up to three stages could be added to the
tree within the 16-cycle bound, which ``a_port_latency`` still checks.

Sources and build
-----------------

Release 1.0's ``rtl/`` and ``tb/`` stay as they are. ``make d16-src`` copies them to
``build/cjt_reconstructor16/src`` and applies release 1.1's two patches in ``eco/`` and then the derivative's own
patches in ``cjt_reconstructor16/``:

- ``top.patch`` renames the top module to ``cjt_reconstructor16`` and sets the default of ``NUM_LANES`` to 16.
- ``bench.patch`` makes the main testbench, the scan shift simulation and the four-state simulation instantiate
  ``cjt_reconstructor16``, and adds a run that drops ``precoder_ready`` within the last 16 cycles of a subband's
  readout.

Only the files whose content changed are replaced in the source folder, so a new checkout does not start synthesis
again. Any further change to the derivative's RTL is another patch in ``cjt_reconstructor16/`` with its reason, and
it leaves release 1.0's RTL and build untouched.

The derivative shares the flow's stage scripts. Its settings in ``cjt_reconstructor16/settings.tcl`` name the
design and fix the outline, and the flow's settings read them last through ``LEVEL_SETTINGS``, so release 1.0 keeps
its own values. Scripts and checks that name the top take it from these settings. The make targets are given in
``cjt_reconstructor16/level.mk`` and run on 6 threads, at which the derivative's runs repeat exactly.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Work
   * - ``d16-src``
     - Patched sources in ``build/cjt_reconstructor16/src``
   * - ``d16-synth``, ``d16-place``
     - Synthesis and placement in ``build/cjt_reconstructor16/flow``
   * - ``d16-check-floorplan``
     - The floorplan check on the placed database
   * - ``d16-early``
     - ``signoff run --early`` on the placed database
   * - ``d16-function``
     - Signoff's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` on the derivative's sources
   * - ``d16``
     - Layout, GDS and views in ``build/cjt_reconstructor16/views``
   * - ``d16-signoff``
     - ``signoff`` with ``signoff/cjt_reconstructor16.toml``, then the project's checks
   * - ``d16-checks``
     - The project's checks alone

``make signoff`` runs ``make d16-signoff`` beside release 1.0 and release 1.1's ECO. The derivative's configuration
includes its locked limits in ``signoff/cjt_reconstructor16.limits.toml``. These hold the clocks, modes, port
budgets, IR drop and layers of release 1.x, exactly 16 lanes, at most 6,400 cycles for a full report in the
sustained run and at most 102,000 cells. Since the outline below was fixed, they also hold it as a goal: a die area
of at most 27,144 um\ :sup:`2`.

Size of the derivative
----------------------

The table counts the first synthesis of the derivative's sources at commit b019cb3 unit by unit with
``scripts/unit_cells.tcl``, as `Planned size`_ does for release 1.0. The estimate takes the lanes at 2,290 cells
each and every other unit at its count in the 12-lane freeze netlist.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Estimate
     - Cells
     - Flip-flops
   * - Report queue
     - 765
     - 765
     - 132
   * - Unpacker
     - 4,505
     - 4,510
     - 525
   * - Basis builder
     - 2,239
     - 2,278
     - 258
   * - Phase broadcast
     - 938
     - 927
     - 278
   * - Term lanes (16)
     - 36,640
     - 37,400
     - 3,744
   * - Reduction tree
     - 3,390
     - 3,670
     - 276
   * - Power accumulator
     - 3,930
     - 3,902
     - 251
   * - Port position carried beside the lanes
     - 357
     - 318
     - 154
   * - Normalizer
     - 9,705
     - 9,651
     - 941
   * - Sequencer
     - 379
     - 374
     - 62
   * - APB registers
     - 1,069
     - 1,086
     - 182
   * - Reset synchronizers and top level
     - 16
     - 16
     - 4
   * - All units
     - 63,933
     - 64,897
     - 6,807
   * - Synthesized netlist, after flattening
     - about 64,000
     - 64,725
     - 6,807

Flattening removes 172 cells that drive nothing, 157 of them tie cells. The lanes have 2,337.5 cells on average
against the 2,290 estimated, with 234 flip-flops and seven clock gates each. The reduction tree, which now sums
four terms in each quadrant, has 280 cells more than in release 1.x. Every other unit is within 54 cells of its
release 1.x count. The placed count was estimated at about 70,000 cells, well below the limit of 102,000.

Outline of the derivative
-------------------------

The outline follows the rule of `Outline`_ for 45% utilization and a core of 1.4 to 1. The areas are those of the
derivative's first synthesis after scan replacement, as its floorplan stage reports them. The standard-cell area
was estimated at about 9,150 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells after scan replacement
     - 9,094.5 um\ :sup:`2`
   * - Six ``fakeregfile_128x64`` (8.36 x 33.6 um) and two ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 2,387.6 um\ :sup:`2`
   * - Keep-out inside the core, (18 - 2.16)\ :sup:`2`
     - 250.9 um\ :sup:`2`
   * - Core, 11,482.1 / 0.45 + 250.9
     - 25,766.7 um\ :sup:`2`
   * - Core height, sqrt(25,766.7 / 1.4) = 135.66 um rounded to 502 rows of 0.27 um
     - 135.540 um
   * - Core width, 1.4 x 135.54 um, which is exactly 3,514 sites of 0.054 um
     - 189.756 um
   * - Die, with a margin of 2.16 um on each side
     - 194.076 x 139.860 um (27,143.5 um\ :sup:`2`)
   * - Utilization, 11,482.1 / (189.756 x 135.54 - 250.9)
     - 45.08%

The derivative's settings hold 3,514 sites by 502 rows (``core_sites`` and ``core_rows``), and the outline is not
changed after this. The keep-out is 18 x 18 um in the northeast corner of the die, from (176.076, 121.860) to
(194.076, 139.860) um.

Macros and pins of the derivative
---------------------------------

The macro and pin scripts of release 1.x place the derivative by the same rules (`Placement`_ and `Pins`_) and
take the positions from its outline. Macro positions are lower-left corners in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Macros
     - Place
   * - Report queues
     - (2.160, 103.680) and (2.160, 2.160) um, MY
   * - Basis tables
     - y = 103.680 um, at x = 66.312, 88.722, 97.092 and 119.502 um, MY, R0, MY, R0
   * - Subband buffers
     - (156.924, 2.160) and (156.924, 45.360) um, R0

The north macro row is the highest 2.16 um step that keeps a register file inside the core
(137.70 - 33.6 = 104.10 um, rounded down to 103.68 um). The four basis tables are centered on the core width, with
channels of 14.05 um and tables 1 and 2 0.010 um apart as in release 1.x, and end at x = 127.862 um, 48.2 um west
of the keep-out. The subband buffer column stands 35 um from the east edge of the core, rounded to the site grid,
and reaches y = 87.36 um, 34.5 um below the keep-out. The strip east of it is 191.916 - 165.284 = 26.6 um wide.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Region
   * - West
     - Report input
     - 68
     - y = 37.76 to 101.68 um, 2 um clear of the report queues, 0.94 um a pin
   * - East
     - Precoder output
     - 67
     - y = 0 to 119.86 um, 2 um below the keep-out, 1.79 um a pin
   * - South
     - APB, scan, ``clk`` and ``rst_n``
     - 111
     - The whole edge, 194.08 um, 1.75 um a pin

Scan chains of the derivative
-----------------------------

The derivative has 6,684 flip-flops on ``clk`` and 123 on ``apb_pclk``. The flow cuts the ``clk`` flip-flops into
seven chains as in `Modes`_, so the new flip-flops all go to chains 0 to 6 and chain 7 is unchanged. The lengths are
those of the first order, stitched at global placement.

=========  ==============  ==================  ===================  ==============
Chain      Clock           Scan in             Scan out             Flip-flops
=========  ==============  ==================  ===================  ==============
0 to 5     ``clk``         ``scan_in[5:0]``    ``scan_out[5:0]``    955 each
6          ``clk``         ``scan_in[6]``      ``scan_out[6]``      954
7          ``apb_pclk``    ``scan_in[7]``      ``scan_out[7]``      123
=========  ==============  ==================  ===================  ==============

The derivative's ``shift`` SDC (``constraints/cjt_reconstructor16_shift.sdc``) holds ``scan_enable`` at 1 on the
``SE`` pins of the scan flip-flops, as release 1.1's hand-off SDC does, so every flip-flop is clocked in ``shift``.
Its flow reads this SDC as well, and the ECO stage therefore repairs ``shift`` hold on every flip-flop before
sign-off times it. Release 1.0's flow keeps its own ``shift`` SDC, which holds ``scan_enable`` at the port, so
that release 1.0 rebuilds exactly. Both levels read the ``shift`` port budgets from
``constraints/cjt_reconstructor_shift_ports.sdc``, and the derivative's ``func`` SDC reads release 1.x's.

Layout of the derivative
------------------------

The derivative is laid out by release 1.x's stage scripts with its own settings. Placed setup at SS was +95.7 ps,
with every lane, tree and accumulator endpoint above +200 ps, so the plan's pressure points (quadrant sums with four
terms, the longer lane-to-tree wires and the phase word's fan-out to 16 lanes) needed no change to the floorplan,
the flow or the tree. The derivative's ``func`` SDC is release 1.x's, except that the flow's repair stages give
``precoder_ready`` no margin on input hold. Its ``shift`` SDC leaves the ``scan_enable`` port free, so the port
switches in ``shift``, and the resize stage gives it a port buffer (``buffered_case_ports`` in the derivative's
settings). ``precoder_ready`` feeds both the short paths into ``output_valid`` and ``precoder_last`` and the output
registers' load enable, which sets the worst setup paths. The hold repairs therefore leave the input's port net and
port buffer output alone (``hold_free_ports``) and delay only the short branches. The figures below come from the
release run of commit 481eef1, which repeated the derivative's development run of commit b011107 exactly.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Derivative
   * - Synthesized netlist
     - 64,725 cells
   * - Placed cells after detailed placement
     - 67,414
   * - Placed cells after the clock tree and its repair
     - 70,494
   * - Placed cells, final (signoff's count)
     - 70,537, with 1,480 hold buffers
   * - Clock gates, balance buffers, gates upsized
     - 130, 30, 146
   * - ``clk`` skew at SS and FF (``scripts/clock_tree.tcl``)
     - 30.8 ps and 21.5 ps, against 50 and 30
   * - Setup at SS, hold at FF, ``func`` and ``shift``
     - +66.9 ps, +3.3 ps
   * - Utilization, routed
     - 46.9%

The run records Derivative: first synthesis, outline and placement, Derivative: first full pass and Derivative:
margins at their cause and the first release give each stage and the changes between the passes.

Verification of the derivative
------------------------------

The derivative's testbench is the patched copy in ``build/cjt_reconstructor16/src/tb``. It reads the lane count from
ID and holds the sustained run to 6,400 cycles for 16 lanes. With 16 lanes the hand-over of a subband buffer sets the
pace of every subband, because a buffer is issued into only after its readout has ended (see `Throughput`_). The
run ``+test=long_stall`` therefore also drops ``precoder_ready`` once in each subband, for 4 to 24 cycles, within the
last 16 read cycles of the readout. A read leaves the normalizer as a beat 7 cycles later, so that window is 7 to 22
cycles before the subband's last beat. The bench counts each subband's beats from the report's configuration, logs
every drop with its distance from the last beat, and fails when no drop fell into the window. Every beat is compared
with the model as in the other runs. The scan shift and four-state simulations run on the derivative's own netlist
and RTL.

Release 1.2
===========

Release 1.2 is release 1.1's design re-implemented in a smaller outline, with its tie cells and leakage recovered at
their cause. It is a physical release only: the RTL, benches, model, function, ID value, ports, clocks, modes,
corners, port budgets, pin sides, keep-out, SRAMs and scan chain count are release 1.1's. The footprint and the pin
positions change, so a SoC takes release 1.2 as a new abstract of the same cell, ``cjt_reconstructor``.

Sources and build
-----------------

Release 1.2's sources are release 1.1's: ``make rel12-src`` copies the locked ``rtl/`` and ``tb/`` to
``build/rel12/src`` and applies the two patches in ``eco/``. The level's settings are ``rel12/settings.tcl`` and its
make rules ``rel12/level.mk``. Every stage runs in ``build/rel12`` with the release's own flow scripts, at 8 threads:
``make rel12-place`` to placement, ``make rel12`` to the GDS and views, ``make rel12-signoff`` for ``signoff run
signoff/cjt_reconstructor_rel12.toml`` and the project's checks. The settings and commands of release 1.0, release 1.1
and the derivative are unchanged: each step below is a level setting that is off for them.

Synthesis
---------

Release 1.x maps the logic unit by unit, so a constant that a unit takes at its ports stays an input of its gates, and
the resize stage's ``repair_tie_fanout`` gives every such input a tie cell of its own: release 1.1 carries 3,954 tie
cells (3,468 of them on inputs of full-adder cells, ``MAJx2`` and ``XNOR2x1``). Release 1.2's synthesis
(``synth_flatten_early``) flattens the design after the flip-flops are mapped and before the logic mapping, and
propagates the constants with ``opt_expr`` alone, so that the logic absorbs them and equal registers of different
units are not merged. The netlist then has one ``TIEHIx1`` and one ``TIELOx1``, whose loads are 448 SRAM pins, 168
flip-flop D inputs (registers whose value the RTL fixes, such as low bits of the lanes' table outputs) and 18 output
ports, 8 of them the scan outputs that the chains take over. The synthesized netlist has 55,405 cells and 9,260.4
um\ :sup:`2`, against release 1.1's 54,931 cells and 9,671.1 um\ :sup:`2`. A netlist flattened ahead of the mapping has
no units left to count, so ``synth_units.txt`` says so.

Outline of release 1.2
----------------------

The outline follows the rule of `Outline`_ at 60% utilization instead of 45%, and a core of 1.4 to 1. The areas are
those of release 1.2's synthesis after scan replacement, as its floorplan stage reports them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells after scan replacement
     - 7,365.1 um\ :sup:`2`
   * - Six ``fakeregfile_128x64`` and two ``fakeram7_256x32``
     - 2,387.6 um\ :sup:`2`
   * - Keep-out inside the core, (18 - 2.16)\ :sup:`2`
     - 250.9 um\ :sup:`2`
   * - Core, 9,752.7 / 0.60 + 250.9
     - 16,505.4 um\ :sup:`2`
   * - Core height, sqrt(16,505.4 / 1.4) = 108.58 um rounded to 402 rows of 0.27 um
     - 108.540 um
   * - Core width, 1.4 x 108.54 um, which is exactly 2,814 sites of 0.054 um
     - 151.956 um
   * - Die, with a margin of 2.16 um on each side
     - 156.276 x 112.860 um (17,637.3 um\ :sup:`2`)
   * - Utilization, 9,752.7 / (151.956 x 108.54 - 250.9)
     - 60.04%

Release 1.2's settings hold 2,814 sites by 402 rows. The plan estimated 411 rows by 2,877 sites (18,409 um\ :sup:`2`)
from release 1.0's freeze areas; the flattened synthesis is 419.5 um\ :sup:`2` smaller than that netlist, so the rule
gives a smaller die. The die is 27% below release 1.1's 24,176.5 um\ :sup:`2`. The keep-out is 18 x 18 um in the
northeast corner, from (138.276, 94.860) to (156.276, 112.860) um.

Release 1.2 departs from the starting utilization on purpose, as a level of its own. The fixed-outline table
(``scripts/fixed_outlines.tcl``) has an entry ``cjt_reconstructor_rel12`` with this outline, the die-area goal of
17,638 um\ :sup:`2` and the utilization of 60%, and the floorplan check (``flow/check_floorplan.tcl``, through the
setting ``outline_level``) and the outline check (``scripts/outline.tcl``, through ``OUTLINE_LEVEL``) read it for this
level alone. Releases 1.0 and 1.1 keep their entry, with 45%. The floorplan check allows the utilization at floorplan
to exceed the entry's by 5 points. ``make rel12-outline-fails`` runs release 1.2's outline check on release 1.1's
final layout and passes only when the check fails there on the die, the core's sites and rows and the die area.

Had the fill of the logic region (below) after placement been above 70%, the outline would have been derived once more
at 55%: 420 rows by 2,940 sites, a die of 163.080 x 117.720 um (19,197.8 um\ :sup:`2`).

Floorplan of release 1.2
------------------------

The macros keep release 1.x's arrangement, which follows the data flow, and the same rules (`Placement`_), except for
the subband column. At 35 um from the core's east edge it would leave a channel of about 8 um to the basis tables,
so its east face stands 18.2 um from the die's east edge instead (``subband_column_east_gap``, rounded to the site
grid), which leaves 16 um of rows east of it for the output registers and the skid buffer. Macro positions are
lower-left corners in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Macros
     - Place
   * - Report queues
     - (2.160, 75.600) and (2.160, 2.160) um, MY; 39.84 um of west edge between them for the report pins
   * - Basis tables
     - y = 75.600 um, at x = 47.412, 69.822, 78.192 and 100.602 um, MY, R0, MY, R0, two pairs around 14.05 um
       channels
   * - Subband buffers
     - (129.762, 2.160) and (129.762, 45.360) um, R0, east face 18.154 um from the die's east edge; about 20.8 um of
       channel to the basis tables

The logic region is the part of the core that holds the lanes, the tree and the normalizer: east of the report
queues, west of the subband column and south of the basis tables, each edge a macro halo (2 um) from its macro. In
release 1.2 it runs from (12.520, 2.160) to (127.762, 73.600) um and holds 8,221.6 um\ :sup:`2` of rows. The floorplan
stage reports the row fill of all rows after synthesis (cells over rows, 58.0%) and the rows of the logic region.

Global placement's target density is set from that fill: 12 points above it, 0.70, which is also the bound on the logic
region's fill after placement. The floorplan check measures that fill after detailed placement, with the layout's
port, repair and tie cells, and fails above 70% (the entry's ``region_fill_max``). The outline is taken at 60% when it
passes.

Tie cells
---------

The constants that remain after synthesis are shared by a scripted step after global placement (``flow/tie_share.tcl``,
run by the resize stage in place of ``repair_tie_fanout``, which gives every load its own tie cell whatever its
options). Each tie net's loads are split by recursive bisection along the longer side of their bounding box until
every group meets three limits; one tie cell of the net's master is placed at the centre of each group, the group is
connected to it, and detailed placement legalizes the new cells. A constant output port keeps a tie cell of its own,
because two ports on one net would join two outputs of the block at its boundary, in the hand-off netlist and
parasitics as well.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Limit
     - Value
     - Derivation
   * - Load of a group
     - 23.0 fF
     - A tie cell's output has no Liberty limit. The group is held to half the maximum capacitance of an LVT x1
       inverter at SS (46.08 fF), the weakest driver of the library with a limit: pins at their Liberty capacitance
       at SS, wire at twice the group's half-perimeter at the platform's 0.1733 fF/um, and a constant output port at
       the precoder budget's 8 fF
   * - Half-perimeter of a group
     - 20 um
     - ASAP7's technology LEF has no antenna rule, so no net length is bound by one (signoff's antenna check reads
       the same LEF). 20 um keeps a group's wire estimate at 6.9 fF, within the load above with 16 gate inputs of
       up to 1 fF
   * - Loads of a group
     - 16
     - 16 gate inputs of up to 1 fF and 20 um of half-perimeter give 22.9 fF; an SRAM pin (5 fF) fills the load
       limit at four

The aim is at most 400 tie cells. ``scripts/cell_kinds.tcl`` lists the tie cells of a layout with their loads by class
(SRAM pins, flip-flop inputs, gate inputs, ports) and the largest fanout in each class; with ``MAX_TIE_CELLS`` set it
fails above that count, as it does on release 1.1's layout with 3,954.

Power recovery
--------------

- **RVT.** The RVT flavour joins the libraries of the layout stages (``cell_vts``). Flip-flops, clock gates and tie
  cells stay LVT (``rvt_dont_use``), and so does the clock tree: the tree stage bars RVT and SLVT while it builds,
  since the tree builder otherwise picks their inverters for its dummy loads.
- **Recovery.** At global route, after the last setup repair and before detailed routing, ``repair_timing
  -recover_power 100`` swaps cells to RVT and downsizes them on paths with slack, with SLVT barred so that no cell
  moves to a leakier flavour. It is given a setup margin of 25 ps (``recover_setup_floor``) but can leave less, and
  it downsizes buffers of large nets past their slew limit, so ``repair_design`` follows it and setup is then
  repaired back to the floor. Hold is repaired after the recovery, on the same database. The ECO stage after
  detailed routing only repairs.
- **Clock tree.** Release 1.1's clock network draws 5.4 mW of its 18.25 mW outside the SRAMs, more than any other
  part that the layout can change, while the standard cells leak 0.08 mW at TT. Release 1.2's tree takes BUFx6f at
  the sink clusters in place of BUFx12 (``cts_sink_buffer``) and no dummy loads (``cts_dummy_loads``). The run record
  compares the trees that were tried. The skew targets are unchanged.
- **Setup margins.** Flat mapping left three arithmetic endpoints, the power accumulator's squares and the
  normalizer's product, at +23 to +36 ps at placement (release 1.0: +72.7 ps at worst). The setup repairs after the
  tree and at global route therefore work to the floor of 25 ps (``cts_setup_margin``, ``route_setup_margin``)
  instead of release 1.x's 10 and 5 ps.
- **Hold floor.** The ECO stage repairs hold where it lies below the level's goal of +5.0 ps, not only below 0
  (``eco_hold_floor``), and then to 5 ps above the goal. The SRAM inputs ask 50 ps of hold at every corner, and one of
  them can end a few picoseconds short of the goal after extraction.
- **Input hold.** The flow's 20 ps margin on input hold stays, so that the parent keeps the input hold that release
  1.1's integration notes hand over.
- **SLVT.** SLVT stays at most 32% of the cells, as for every level.

Targets of release 1.2
----------------------

``signoff/cjt_reconstructor_rel12.toml`` includes the locked limits of ``cjt_reconstructor`` and adds the level's own
goals.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Figure
     - Bound
     - Derivation
   * - ``die_area_um2``
     - 17,638
     - The die derived above, 17,637.3 um\ :sup:`2`; the locked goal of 24,177 applies as well
   * - ``power_mw``
     - 37.3
     - Release 1.1's 38.25 mW on the same workload at TT, less 5% of its 18.25 mW outside the SRAM estimate
   * - ``setup_slack_func_SS_ns``
     - 0.025
     - The recovery floor, kept as a guard band for the SoC's clock and the typical-only SRAM views
   * - ``hold_slack_ns``
     - 0.005
     - Release 1.1's +5.0 ps at FF; where it is missed, the run record names the class that sets it and why it
       cannot move
   * - ``placed_cells``
     - 55,816
     - Release 1.1's 59,549, less its 3,954 tie cells and plus release 1.2's 221

The project's checks run on release 1.2 as on release 1.1: scan shift, four-state, SLVT share, outline, clock tree
(``clk`` skew within 50 ps at SS and 30 ps at FF), clock slew, throughput, abstract keep-out and flat parent.

The configuration also gives signoff's IR check the feed of section Power grid. Each rail is fed at the 27 ends of
its M9 straps that reach the core's north or south edge, 0.8 um inside the strap end (``power.sources``, printed by
``scripts/strap_ends.tcl`` from the final database), and the 3% limit applies there. Without them signoff feeds the
whole M9 pins, which is the gentler case.

Release 1.3
===========

Release 1.3 is the 1.2 GHz speed grade: release 1.2's design closed with ``clk`` at 0.833 ns in ``func`` (1/1.2 GHz
rounded down, so the grade is timed slightly harsher than 1.2 GHz) at SS, 0.63 V, 100 C, with 5% OCV, 30 ps setup and
10 ps hold uncertainty, and hold at FF. A faster SoC of the same family takes it in the slot drawn for release 1.2, so
its abstract is release 1.2's: the outline (156.276 x 112.860 um), pin positions, macro places, keep-out and M9
straps. Function, ID value, ports, modes, the APB and shift clocks (100 MHz), the port budgets in absolute time
(report 400 ps, precoder 500 ps, APB 5 ns), the 12 lanes, the SRAMs and the chain count are release 1.2's. At the
ports only the core reset's timing differs from release 1.2: the internal reset begins and ends one ``clk`` edge later
(Interface description, section Resets). The level, top module and GDS and LEF cell keep the name
``cjt_reconstructor``.

Sources and build
-----------------

Release 1.3's sources are release 1.1's with four RTL patches of its own: ``make rel13-src`` copies the locked
``rtl/`` and ``tb/`` to ``build/rel13/src``, applies the two patches in ``eco/`` and then the four in ``rel13/``. The
benches are the locked ones with release 1.1's patch, unchanged. The level's settings are ``rel13/settings.tcl``,
which sources release 1.2's and sets the grade's own values; its make rules are ``rel13/level.mk``, its sign-off
configuration ``signoff/cjt_reconstructor_rel13.toml`` with the locked ``signoff/cjt_reconstructor_rel13.limits.toml``.
Every stage runs in ``build/rel13`` at 8 threads: ``make rel13-place``, ``make rel13-global-route``, ``make rel13``
to the GDS and views, ``make rel13-signoff`` for ``signoff run`` and the project's checks. ``make rel13-baseline``
times release 1.2's databases at the new period.

The constraints are release 1.x's. The func SDC takes ``clk``'s period from the Tcl variable ``clk_period_ps``, 1,000
unless a level sets it: ``rel13/settings.tcl`` sets 833 for the flow, and the sign-off configuration's ``func`` mode
passes ``vars = { clk_period_ps = "833" }``. The same period bounds the wires from ``rst_n`` and ``apb_presetn`` to
their first stages on ``clk`` and the crossings (``set_max_delay``), as one core period does at 1 GHz. The shift SDC
keeps its 10 ns clocks and its 1 ns crossing bound. The scan ports keep their 500 ps budgets in ``func``, absolute
like the other ports'. Every other level reads the SDC with the same values as before.

The period
----------

At 0.833 ns a register-to-register path has about 680 ps of logic and wire once the 30 ps of setup uncertainty, the
scan flip-flop's clock-to-output (55 to 70 ps), its setup (20 to 25 ps) and the 5% late derate are taken, against about
840 ps at 1.0 GHz. The port budgets are absolute and count from the mean clock arrival, so each port path loses the
full 167 ps: a report input has 433 ps inside the block for its input buffer, wire and logic up to the register's
setup, and a precoder output 333 ps from the clock edge for clock-to-output, wire and output buffer.

Baseline
--------

``make rel13-baseline`` times release 1.2's synthesis netlist (ideal clocks, no wires), placed database (placement's
wire estimate, ideal clocks) and final database (extracted parasitics, built tree) at 0.833 ns at SS with
``scripts/speed_baseline.tcl``, and the final database again with SLVT on every logic cell that has an SLVT twin
(flip-flops, clock gates, ties and the tree's buffers keep their flavour). The run record (Release 1.3, section
Baseline) lists the reports. In short:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at 0.833 ns
     - Placed
     - Final
     - Final, all logic SLVT
   * - Setup WNS
     - -143.9 ps
     - -126.8 ps
     - -51.4 ps
   * - Failing endpoints
     - 223
     - 614
     - 50
   * - Power accumulator, squares
     - -143.9 ps
     - -126.8 ps
     - +21.1 ps
   * - Report parser, field to ``beams``
     - -89.6 ps
     - -120.3 ps
     - +0.7 ps
   * - Report inputs (``report_first`` to the ready register)
     - +137.8 ps
     - -52.0 ps
     - +74.0 ps
   * - ``precoder_ready`` to the output stage
     - -35.8 ps
     - -122.6 ps
     - -51.4 ps
   * - ``precoder_valid`` (reset mask after the register)
     - -31.6 ps
     - -58.5 ps
     - +29.1 ps
   * - Cells on failing paths (clock network aside)
     - 2.8%
     - 9.7%
     - 0.2%

The other failing cones (the lanes' terms, the reduction tree, the normalizer's product, the sequencer and the basis
builder) close at the final database with SLVT on their cells, with more than 30 ps to spare. The two cones that keep
less than 25 ps with SLVT on every cell, the squares and the parser's field enables, are cut or restructured, since the
flow can give SLVT to a share of a cone's cells only. The precoder port cannot close with SLVT at all, and the report
inputs and ``precoder_valid`` close with it only by SLVT on the port cones; all three are fixed at their cause.

RTL changes
-----------

Each change is a patch on release 1.1's sources that cites the baseline's report line in its header. Each keeps every
port, the function and the throughput; the run record gives the checks.

- ``rel13/1_power_accumulator.patch``: the squares take three cycles, the carry-save tree of each square (cycle 11),
  the carry-save sum of the two (cycle 12) and the carry-propagate add (cycle 13). The accumulator takes the square in
  cycle 14, still one 40-bit adder with its own feedback in one cycle.
- ``rel13/2_report_parser.patch``: each fixed field width has its own readiness comparison on the window count, made
  beside the state decode, and the state only selects among them; the field registers take their own width's
  readiness. Cycle for cycle this is the same parser.
- ``rel13/3_precoder_port.patch``: every register of the output stage (output register, last flag, skid valid, slot
  and the report-done flag) has two next values, one for a free output register and one for a held one, both from
  registered state, and ``precoder_ready`` only selects between them. ``advance`` already stalled everything upstream
  on the registered skid flag, so ``precoder_ready`` reaches the output stage alone. ``precoder_valid`` comes straight
  from a register: its reset mask is taken a cycle ahead, from a third stage that the core reset synchronizer gains
  (``LOOKAHEAD``), so that the register holds ``output_valid & !core_rst`` of the same cycle. The RTL asserts that
  equality (``a_precoder_valid``). The core reset now asserts and releases one cycle later than in release 1.2; the
  APB resets keep their two stages.
- ``rel13/4_report_framing.patch``: the framing registers' next values (ready, receiving, busy, receive slot and the
  word's slot) are computed for each of the eight values of ``report_valid``, ``report_first`` and ``report_last``
  from registered state, and the three inputs select one through a multiplexer at the west pins. The data inputs go
  straight to the word register, as before.

Pipeline of release 1.3, from the table address (cycle 0) as in `Pipeline`_:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - 0 to 10
     - As release 1.x
   * - 11
     - Subband-buffer write, and the carry-save tree of each square
   * - 12
     - Carry-save sum of the two squares
   * - 13
     - Carry-propagate add of the magnitude
   * - 14
     - 40-bit accumulate, a single cycle including its feedback
   * - 15
     - ``power_valid`` pulses after the last port of a (subband, layer)

A port's square reaches the accumulator in cycle 14, and a two-pass port's in cycle 15, within the bound of 16. The
port of ``a_port_latency`` now sees its ``power_valid`` in cycle 16, and the assertion allows 17, so the bound is
checked unchanged. The readout starts from ``power_valid``, so the added cycle can delay a subband's readout by one
cycle; the workload's figure is unchanged at 7,296 cycles a report (bench run ``+test=workload``), against 8,200.

Vt plan
-------

Synthesis maps LVT only, with the new period as its delay target (``abc_delay_target``). RVT joins at the layout
stages as in release 1.2, for power recovery. SLVT enters only at the repair stages and only on logic cells:
``repair_setup_and_hold`` repairs setup first without any Vt swap (sizing, buffering, pin swaps), then swaps cells to
SLVT on the paths that still miss (``slvt_repair_by_swap``), then repairs hold. Releases 1.0 to 1.2 bar SLVT in the
first pass and lift the bar for the second, but the resizer keeps the cells that it may use from its first repair in a
session, so their second pass never swapped a cell to SLVT; on release 1.3's first trial that order ended at 0.0 ps
and the grade's at +10.0 ps (run record Release 1.3, section Trial). Flip-flops, clock gates, ties and the clock tree stay LVT. Each stage that can add SLVT (resize,
tree repair, global route) counts the SLVT share of the placed cells and fails above 30%
(``slvt_stage_limit_pct``), which leaves 2 points of the 32% limit to the ECO stage, which fails above 32%
(``slvt_eco_limit_pct``). Power recovery runs at global route as in release 1.2, with a setup floor of +10 ps
(``recover_setup_floor``), and hold is repaired after every Vt swap, at FF, on the same database. The repairs after
the tree and at global route work to +10 ps.

The report inputs and ``precoder_ready`` are listed in ``hold_free_ports``: the hold repairs leave their port nets and
port buffers' outputs alone, and the func SDC gives them no flow hold margin (``-min 0``), so that no hold delay lands
on their trunks. A port buffer with a single load has no branches, and its output net is the whole path to its
register; for those (the 64 ``report_data`` bits) the repairs leave only the port net alone. On the first trial the
held output nets left ``report_data`` to ``word_data`` at -22.1 ps of hold at FF after the tree, with nowhere to put
a delay. The ECO stage puts a buffer ahead of any register pin that hold still misses after its repair, branches of a
held net included.

Floorplan and pins
------------------

The floorplan is release 1.2's: the level sources release 1.2's settings (outline, macro places, subband column, grid,
keep-out), and the floorplan check reads release 1.2's entry of the fixed-outline table. The pins are placed where
release 1.2's LEF has them: ``fixed_pins_file`` names ``rel13/abstract_rel12.txt``, release 1.2's abstract as
``scripts/lef_abstract.py`` wrote it from release 1.2's views, and ``flow/pins.tcl`` places each of the 246 signal
pins at its rectangle and layer with ``place_pin``, at the floorplan and again after global placement, and fails on
any pin that lands elsewhere. The first full run (commit 220a2af) had left the pins to the pin placer, which placed
them by the new netlist, and its abstract check failed (run record Release 1.3).

ECO stage
---------

The ECO stage mends every hold endpoint that its repair leaves below the level's floor (``eco_hold_floor``, +5 ps
here), not only below 0, with ``eco_mend_depth`` buffers ahead of the pin (two here). The report inputs' trunks are
left alone by the hold repair, and the word registers on them read +0.7 ps in func and -14.0 ps in shift at FF before
the ECO stage; two buffers take both modes above the floor in one round. Where an ECO round's routing leaves
violations, the stage routes the nets that they name again, twice at most.

A net that still breaks the slew limit on the extracted wires after ``repair_design`` keeps its near loads, and the
loads whose slew is above three quarters of the limit move to a copy of the driver placed at their centroid. In the
release run of 08e838b one net, a ``BUFx10`` placement buffer's with 91 loads, read up to 327.5 ps at FF against
320 ps after detailed routing; the split took 61 of its loads and left no slew violation (run record Release 1.3,
section Pins fixed: routing, ECO and sign-off). No other level's repair session in that run found a slew violation,
so the step changes none of them.

Where the plan was wrong
------------------------

- The plan expected the added square stage to stall the lanes once per subband, a few tens of cycles a report; the
  workload still takes 7,296 cycles.
- The plan put the IR risk in the strip east of the subband column. On the placed database the worst node of both
  rails lies at the northern subband buffer, and the east strip is 0.7 to 1.7 mV better.
- The plan relied on the repair stages to give SLVT to the paths that LVT cannot close. The flow's SLVT pass had never
  swapped a cell (section Vt plan); the grade changes the order of its repair passes.
- The plan listed the report inputs in ``hold_free_ports``. Their port buffers feed the word registers directly, so
  the hold repair can put no delay there; the ECO stage mends them.
- The plan kept release 1.2's pins by keeping its floorplan settings, but the pin placer places pins by the netlist;
  the pins are now fixed from release 1.2's abstract.
- The plan expected the clock tree to stay within release 1.2's skew. The late gated groups reached +37 ps after the
  gate balance, and the first full run, whose pins had moved, read a clk skew of 73.7 ps at SS against the target of
  50 ps. The layout with release 1.2's pins reads 45.5 ps at SS and 27.1 ps at FF (``scripts/clock_tree.tcl``, run
  record Release 1.3), within the targets.
- The plan left slew to the repair stages. A placement buffer's net of 91 loads met the limit on estimated wires and
  broke it by up to 7.5 ps at FF once routed, which ``repair_design`` does not see; the ECO stage now splits such a
  net.

Grid in the east strip
----------------------

Release 1.2's worst IR node lies in the strip east of the subband column, under the two M9 straps whose north ends
stop below the keep-out and which are therefore fed from the south alone. The grade's port cells sit there. The grid is
settled at the floorplan: ``make rel13-placed-ir`` simulates the workload at 0.833 ns on the placed netlist and runs
the project's IR estimate (``flow/views_power.tcl`` with ``POWER_STAGE=placed``) on the placed database, fed at the 27
M9 strap ends of each rail. The bound is 2.7%. The M9 straps and the LEF's pins do not change.

On the placed database of commit def0828 the estimate read 14.5 mV (2.07%) on VDD and 15.3 mV (2.19%) on VSS at
35.8 mW (``build/rel13/flow/reports/placed_ir_drop_TT.txt``). The worst node of each rail lies at the northern subband
buffer, under the column's M9 straps, not in the east strip, where the worst node reads 13.8 mV on VDD and 13.6 mV on
VSS. Both rails are within 2.7%, so no M8 strap was added and the grid is release 1.2's. The placed estimate has no
clock tree (0.58 mW of clock power against about 4 mW after the tree); the sign-off configuration's ``ir`` check on
the routed database, fed at the same strap ends, is the figure that counts (section Targets of release 1.3).

Targets of release 1.3
----------------------

``signoff/cjt_reconstructor_rel13.toml`` includes the locked limits of the grade, whose goal bounds the die to
17,638 um\ :sup:`2`, and adds the level's own goals. Its ``ir`` check feeds each rail at the 27 ends of its M9 straps,
the points of release 1.2, whose straps the grade keeps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Target
     - Bound
     - Derivation or check
   * - Every locked limit and the release bars
     - SIGNOFF PASS
     - Nothing pending
   * - Setup at SS, ``clk`` 0.833 ns, ports included
     - at least 0
     - The locked limit
   * - ``hold_slack_ns`` at FF
     - 0.005
     - Release 1.2's goal of +5.0 ps
   * - ``die_area_um2`` and the abstract
     - 17,638
     - The locked goal; the views' LEF has release 1.2's size, pins and pin shapes (``make rel13-abstract``, seen to
       fail on release 1.1's LEF by ``make rel13-abstract-fails``)
   * - SLVT share
     - 32%
     - The project's SLVT check on the final netlist; the stages that can add SLVT stop above 30%, which
       ``make rel13-slvt-bound-fails`` sees fail on a bound below the share
   * - ``power_mw`` on the workload at TT
     - 45.0
     - Release 1.2's 37.02 mW with all but the assumed 12 mW of macro power scaled by 1.2, plus 10%
   * - Static IR drop, fed at the strap ends
     - 3% per rail
     - The locked limit
   * - Latency, basis-table read to accumulator
     - 16 cycles
     - 14 (15 for a two-pass port), asserted by ``a_port_latency`` in the RTL during every bench run
   * - Cycles per full report
     - 8,200
     - The locked goal with 12 lanes
   * - ``clk`` skew, project clock-tree check
     - 50 ps at SS, 30 ps at FF
     - As release 1.x

The project's checks run on release 1.3 as on release 1.2, with ``CLK_PERIOD_PS=833`` so that the checks that read
the func SDC take the grade's period: scan shift, four-state, SLVT share, outline (release 1.2's entry), abstract,
clock tree, clock slew, throughput, keep-out and flat parent of two instances at SS and FF.
