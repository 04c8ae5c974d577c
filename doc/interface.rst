=====================
Interface description
=====================

The block has two clock domains. The core domain on ``clk`` contains the report input, the precoder output and all
processing. The APB domain on ``apb_pclk`` contains the registers. Each domain has a separate reset. A port is sampled
and driven at the rising edge of the clock given in its table. This document gives what you can see at the ports and
registers. The formats and the arithmetic behind the data are given in the Specification.

The 16-lane derivative ``cjt_reconstructor16`` behaves as release 1.1 in everything given here, privileged writes
included. It has the same ports, register map, streams and resets, and only the reset value of ID differs (see
`Registers`_). Its throughput is given in the Specification, section Throughput.


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously

Report input
------------

The report input is on ``clk`` and is driven by the UCI decoder.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``report_valid``
     - in
     - 1
     - A word is presented
   * - ``report_ready``
     - out
     - 1
     - The block can take the word
   * - ``report_data``
     - in
     - 64
     - Report word, packed as in the Specification, section Report format
   * - ``report_first``
     - in
     - 1
     - First word of a report
   * - ``report_last``
     - in
     - 1
     - Last word of a report

Precoder output
---------------

The precoder output is on ``clk`` and drives the weight loader.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``precoder_valid``
     - out
     - 1
     - A beat is presented
   * - ``precoder_ready``
     - in
     - 1
     - The weight loader can take the beat
   * - ``precoder_data``
     - out
     - 64
     - Two ports and their position, packed as in the Specification, section Output beats
   * - ``precoder_last``
     - out
     - 1
     - Last beat of a report

APB
---

The APB4 slave is on ``apb_pclk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - Write when 1, read when 0
   * - ``apb_paddr``
     - in
     - 12
     - Byte address within the block's 4 KB window
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_pstrb``
     - in
     - 4
     - Byte strobes of a write
   * - ``apb_pprot``
     - in
     - 3
     - Protection. Bit 0 = 1 marks a privileged access, and only privileged writes take effect. Bits 2 and 1 are
       ignored.
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - Access refused
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, active high level, registered

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_enable``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_mode``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - Chains 0 to 6 on ``clk``, chain 7 on ``apb_pclk``
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, in the same order

The scan ports have no function in ``func``. The modes and chains are described in the Specification, section
Modes.


Streams
=======

Both streams follow the usual valid and ready rules:

- A word moves at a rising edge of ``clk`` at which valid and ready are both 1.
- A source that has raised valid keeps it, and keeps its data, first and last unchanged, until the word moves.
- Ready can rise and fall freely and can depend on valid.

The block is the source of the precoder stream and obeys these rules there, except at a core reset (see `Core reset
alone`_).

Report stream
-------------

A report starts with a word that has ``report_first`` = 1 and ends with a word that has ``report_last`` = 1. Reports
can follow one another with or without idle cycles.

A new report can start when three conditions hold: the core's configuration word has the enable set, a word has
arrived since the last reset of either domain, and a report queue is free. Inside a report, the queue of that report
counts as free. While a new report can start, ``report_ready`` is 1, so a first word is accepted at once, except that
``report_ready`` follows a change of the core's configuration word one ``clk`` cycle late. While a new report cannot
start, ``report_ready`` is 0 for a presented word with ``report_first`` = 1, and the word waits until a report can
start.

A word without ``report_first`` is always accepted. Inside a report it is stored, and outside a report it is
discarded and sets STATUS.discarded. While a new report can start, such words are accepted at full rate. While it
cannot, ``report_ready`` rises only in the cycle after such a word is presented and falls after the word is taken, so
discarded words, and the words of a report received while the enable is 0, are accepted at most every second cycle.
Inside a report whose enable is 0, a word with ``report_first`` is held off like any other first word and does not
interrupt the report until a report can start. The rules for malformed reports, including a ``report_first`` inside a
report and a report without ``report_last``, are given in the Specification, section Malformed reports.

Precoder stream
---------------

The block sends the beats of each well-formed report in the order given in the Specification, section Output beats,
and sets ``precoder_last`` on the final beat. Reports are sent in the order in which their first words were
accepted. A malformed report sends no beat. A layer whose power is zero is sent as beats whose I and Q fields are 0,
with their position fields as usual. The first beat of a report is sent only after the whole report has been received
and checked. While ``precoder_ready`` is 1, the oldest report that has been received whole and is not malformed sends
a beat at most 2,000 ``clk`` cycles after the latest of its last word, the previous beat on the stream and the rise
of ``precoder_ready``.


Registers
=========

The registers are 32 bits wide, at word addresses, little endian.

======  ==============  ============  ==============
Offset  Name            Access        Reset value
======  ==============  ============  ==============
0x000   ID              RO            0x434A540C
0x004   CTRL            RW            0x00000000
0x008   CONFIG          RW            0x00131303
0x00C   STATUS          RO, W1C       0x00000000
0x010   IRQ_ENABLE      RW            0x00000000
0x014   REPORTS         RO            0x00000000
0x018   MALFORMED       RO            0x00000000
======  ==============  ============  ==============

The reset value of ID is given for ``NUM_LANES`` = 12, the lane count of releases 1.0 and 1.1. On the 16-lane
derivative ID reads 0x434A5410.

An access completes with ``apb_pready`` = 1 in its access phase, without wait states, except while the APB domain is
in reset. ``apb_pstrb`` selects the bytes written on the RW registers and on the W1C bits of STATUS. Reserved bits
read 0, and writes to them are ignored. Reads have no side effects. The read data is registered at every edge with
``apb_psel``, so a read returns the registers as they stood one ``apb_pclk`` cycle before the access completes.

An access to an unmapped or misaligned address (``apb_paddr[1:0]`` other than 0) and a write to ID, REPORTS or
MALFORMED end with ``apb_pslverr`` = 1. Such an access has no effect, and a read returns 0.

A write with ``apb_pprot[0]`` = 0 (unprivileged) to any address also ends with ``apb_pslverr`` = 1 and has no effect.
No register and no W1C bit changes, and no configuration transfer to the core starts, so a privileged write to CTRL
or CONFIG made at once after it reaches the core within the idle bound given in `Configuration`_. Reads are
served alike for every ``apb_pprot`` value.

Release 1.0 ignores ``apb_pprot``, so in it an unprivileged write takes effect like a privileged one. Release 1.1
adds the rule above and changes nothing else at the ports or in the register map.

ID (0x000)
----------

======  ============  ======  =============  ===========================================
Bits    Field         Access  Reset          Description
======  ============  ======  =============  ===========================================
31:8    ``code``      RO      0x434A54       "CJT" in ASCII
7:0     ``lanes``     RO      ``NUM_LANES``  Number of term lanes built (12 to 16)
======  ============  ======  =============  ===========================================

CTRL (0x004)
------------

======  ============  ======  =====  ==================================================
Bits    Field         Access  Reset  Description
======  ============  ======  =====  ==================================================
31:1    reserved      RO      0
0       ``enable``    RW      0      New reports are accepted when 1
======  ============  ======  =====  ==================================================

CONFIG (0x008)
--------------

======  ==================  ======  =====  ================================================
Bits    Field               Access  Reset  Description
======  ==================  ======  =====  ================================================
31:22   reserved            RO      0
21:16   ``n3``              RW      19     N3, the number of frequency-basis positions
15:13   reserved            RO      0
12:8    ``num_subbands``    RW      19     Number of subbands S
7:2     reserved            RO      0
1:0     ``num_trp_m1``      RW      3      Number of TRPs T, less one
======  ==================  ======  =====  ================================================

The legal values are 1 to 19 for ``num_subbands`` and 1 to 38 for ``n3``. Other values are stored as written, and
each report accepted while they are in force is dropped as malformed.

STATUS (0x00C)
--------------

======  ================  ======  =====  =========================================================================
Bits    Field             Access  Reset  Description
======  ================  ======  =====  =========================================================================
31:4    reserved          RO      0
3       ``discarded``     W1C     0      A word outside a report was discarded
2       ``malformed``     W1C     0      A malformed report was dropped
1       ``zero_power``    W1C     0      The normalizer found a layer's power zero, before its beats are sent
0       ``busy``          RO      0      A report is being received, is queued or is being sent
======  ================  ======  =====  =========================================================================

Writing 1 to a W1C bit clears it, and writing 0 leaves it. ``busy`` is 1 from the acceptance of a report's first
word until its last beat is accepted or it is dropped. It is registered in the core and synchronized in two stages,
so it follows the core by at most 2 ``clk`` + 2 ``apb_pclk`` cycles. ``zero_power`` is set when the normalizer takes
the layer's root, so after a core reset it can be set for a layer that was never sent.

IRQ_ENABLE (0x010)
------------------

======  ================  ======  =====  ===================================
Bits    Field             Access  Reset  Description
======  ================  ======  =====  ===================================
31:4    reserved          RO      0
3       ``discarded``     RW      0      Interrupt on STATUS.discarded
2       ``malformed``     RW      0      Interrupt on STATUS.malformed
1       ``zero_power``    RW      0      Interrupt on STATUS.zero_power
0       reserved          RO      0
======  ================  ======  =====  ===================================

``apb_irq`` is the OR over bits 3 to 1 of STATUS AND IRQ_ENABLE, registered, so it follows a change of either register
by one ``apb_pclk`` cycle.

REPORTS (0x014)
---------------

======  ============  ======  =====  ==============================================================
Bits    Field         Access  Reset  Description
======  ============  ======  =====  ==============================================================
31:16   reserved      RO      0
15:0    ``count``     RO      0      Reports completed (last beat accepted), wraps after 65,535
======  ============  ======  =====  ==============================================================

MALFORMED (0x018)
-----------------

======  ============  ======  =====  ==============================================================
Bits    Field         Access  Reset  Description
======  ============  ======  =====  ==============================================================
31:16   reserved      RO      0
15:0    ``count``     RO      0      Malformed reports dropped, wraps after 65,535
======  ============  ======  =====  ==============================================================


Configuration
=============

The core works on one configuration word of 14 bits: ``enable`` from CTRL, and ``num_trp_m1``, ``num_subbands`` and
``n3`` from CONFIG. The APB side sends the whole word to the core by a handshake. A transfer starts after the APB
reset ends, after each privileged write to CTRL or CONFIG, and whenever the core requests a word, which it does from
a reset of either domain until a word has arrived. A write made while a transfer is in flight is sent by a further transfer once
the first is complete. A register write never waits for the core.

The core keeps the last word it has received. When the first word of a report is accepted, the core copies that word
into the report's configuration copy, and the report is handled with that copy to its end. Later writes do not
affect a report that has started, and two reports in the block can use different copies.

CTRL and CONFIG read back the written values at once, and no register shows whether a word has reached the core.
When the handshake is idle, a write reaches the core at most 1 ``apb_pclk`` + 3 ``clk`` cycles after the cycle in
which it completes. When a transfer has just started, the write waits for it, and the new word reaches the core at most
6 ``apb_pclk`` + 9 ``clk`` cycles after the write (69 ns at the nominal clocks, and at most 63.7 ns in simulation of
the register block). This longer figure is the transfer time used below. In the testbench the first report is
accepted about 40 ``clk`` cycles after the write that sets the enable.

To start the block, write CONFIG first and then set CTRL.enable. Because both travel in one word, the core cannot
see the new enable together with the old CONFIG when you write them in this order. To change the configuration so
that a known report is the first to use it, clear CTRL.enable, wait for the transfer time, write CONFIG and set
CTRL.enable again. The reports accepted after that use the new values.


Events and counters
===================

The core passes four events to the APB domain: a report completed (its last beat accepted), a malformed report
dropped, a zero-power layer and a discarded word. They are carried so that none is lost in normal operation, at any
rate up to one of each kind per ``clk`` cycle. The core counts each kind until a transfer takes the counts, and the
count saturates at 255, against at most about 66 events of one kind in a handshake round trip. An event occurs at the
``clk`` edge at which the word that causes it moves (a discarded word, or a first word that interrupts a report) or at
which the report's last beat moves. It is seen in STATUS and the counters at most 3 ``clk`` + 4 ``apb_pclk`` cycles
after it occurs when no transfer is in flight, and at most 10 ``apb_pclk`` + 8 ``clk`` cycles (108 ns at the nominal
clocks) when one is. Within that time a read can return the value from before or after the event. For the
same reason, STATUS.busy can fall before or after REPORTS counts the last report, so you should wait 12 ``apb_pclk``
cycles after busy reads 0 before you compare the counters. The counters and flags keep their values through a core
reset.


Resets
======

Both reset ports are active low and can be asserted at any time, asynchronously to their clocks. Each clock must run
while its reset is asserted, because the resets are synchronous inside the block. ``apb_presetn`` also goes through a
synchronizer on ``clk``, where it clears the core's configuration word and pending events, so ``clk`` must run during
an APB reset as well. A two-stage synchronizer passes both edges of each reset. The internal reset of a domain
therefore begins at the second or third rising edge of its clock after the port falls, and ends at the second or third
rising edge after the port rises. In release 1.3 the core's reset synchronizer has three stages, so its internal reset
begins at the third or fourth ``clk`` edge after ``rst_n`` falls and ends at the third or fourth after it rises. The
first edge of the internal reset is the edge at which it begins. Up to and including that edge the domain works
normally, so a word, a beat or an APB access can still complete there. After it ``report_ready`` and
``precoder_valid`` are 0, so no word or beat moves at a later edge until the internal core reset ends, and
``apb_pready`` is 0 during the APB reset. In ``scan_mode`` the synchronizers are bypassed and the internal resets
follow the ports.

Minimum lengths
---------------

A port held low for N cycles gives an internal reset of at least N - 1 cycles, because the synchronizer can lose one
edge. The logic of each domain needs two edges of internal reset, so it needs the port low for 3 cycles. The
minimums below add margin to that.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum
     - What it covers
   * - ``rst_n``
     - 8 ``clk`` cycles (8 ns)
     - At the first edge of the internal reset every clock gate opens and every valid bit clears. At the second the
       lane output registers, which take their value from the valid bit before them, clear. That is 3 cycles at the
       port, and the other 5 are margin.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles (40 ns)
     - The registers, the configuration sender and the event receiver clear in 3 cycles at the port, and the fourth is
       margin. The core-side synchronizer of ``apb_presetn`` needs at most 4 ``clk`` cycles, which is far less.

A reset shorter than its minimum has no defined outcome. Neither reset needs to cover the other domain or a
handshake, because each handshake returns to idle by itself after a reset of either side.

Core reset alone
----------------

- A word can still move at the first edge of the internal reset. After that edge ``report_ready`` is 0, so no word is
  accepted until the internal reset ends.
- A beat held on the precoder stream can still move at the first edge of the internal reset, the second or third
  ``clk`` edge after ``rst_n`` falls (the third or fourth in release 1.3). After that edge ``precoder_valid`` is 0 and
  a beat not taken is lost. This is the only allowed exception to the valid and ready rules.
- All reports in the core are abandoned, whether they are being received, queued or sent. None of their remaining
  beats are sent, and a report that was being sent ends without ``precoder_last``.
- The registers keep their values, and STATUS.busy falls. Events counted in the core and not yet in a transfer when
  the internal reset begins are lost, so REPORTS, MALFORMED and the flags can miss the events of the last cycles
  before the reset. A transfer already in flight is delivered.
- After the internal reset ends, the core requests the configuration word. Until the word has arrived,
  ``report_ready`` is 0 for a word with ``report_first`` = 1 (see `Report stream`_).
- Words without ``report_first`` are then discarded, each setting STATUS.discarded, until a word with
  ``report_first`` arrives and starts a new report. The tail of a report that the reset interrupted is discarded in
  this way.
- A first word waiting when ``rst_n`` rises is accepted once the word has arrived, at most 6 ``apb_pclk`` + 1 ``clk``
  cycles after the rise (61 ns at the nominal clocks), and 6 ``apb_pclk`` + 2 ``clk`` in release 1.3. The worst case
  is a configuration transfer in flight when a reset of the minimum length begins. Without a transfer in flight the
  bound is 3 ``apb_pclk`` + 9 ``clk`` cycles, and 3 ``apb_pclk`` + 10 ``clk`` in release 1.3.

APB reset alone
---------------

- ``apb_pready`` is 0 during the internal reset. An access whose setup phase is the ``apb_pclk`` cycle in which
  ``apb_presetn`` rises sees 1 or 2 wait states, one whose setup phase is the next cycle sees 0 or 1, and both then
  complete against the reset values. A read returns the reset value, and a write takes effect.
- Each register returns to its reset value, so the counters and flags are 0, the enable is 0 and ``apb_irq`` falls.
- The core drops its configuration word within 4 ``clk`` cycles after ``apb_presetn`` falls. A first word can still
  be accepted up to the fifth ``clk`` edge after the fall, and after that no new report is accepted. Every report whose
  first word was accepted is received whole and finishes on its copy.
- After the internal reset ends, the configuration word is sent again with the enable cleared, so no new report is
  accepted until you set the enable.
- The core is not reset. Events from the fall of ``apb_presetn`` until the APB domain's internal reset ends can be
  lost or counted, and which of them is free. Those in a transfer when the reset begins are lost.

Both resets
-----------

Both domains clear. The configuration word is sent once both internal resets have ended, in whichever order the two
are released, and no report is accepted before it arrives.

Reset during a configuration transfer
-------------------------------------

- A core reset during a transfer discards the word on the core side, because the core acknowledges every request
  while it is in reset. The core takes only a request that rises after its reset, and its request for a word makes
  the APB side send the current register values again.
- An APB reset during a transfer resets the core side within 4 ``clk`` cycles, before the APB side can change the word
  that it holds, so the core never takes a mix of two words. It holds no word until the transfer after the APB reset
  brings the reset values, with the enable cleared. This relies on ``clk`` running at least about 4 times as fast as
  ``apb_pclk``.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A report's first word while both queues hold reports
     - ``report_ready`` stays 0 until a queue is freed, which happens when the last beat of that queue's report is
       accepted or when the report is dropped as malformed. The word is accepted at most 2 ``clk`` cycles after the
       last beat is accepted or the report is dropped.
   * - A first word while the enable is 0, or before a word has arrived after a reset of either domain
     - ``report_ready`` stays 0 until the core holds a word with the enable set, and rises at the ``clk`` edge after
       that, so the waiting first word moves at the second edge.
   * - A register write while the core copies the configuration for a new report
     - The copy takes the last word that has completed its transfer. A write whose transfer has not completed is seen
       by later reports, so the order within the transfer time is free.
   * - Several writes within one transfer time
     - The core ends with the word sent after the last write. A report can start with a word sent in between, which
       holds the values of CTRL and CONFIG at the start of its transfer.
   * - A write of 1 to a W1C bit of STATUS in the cycle in which an event sets that bit
     - The event wins, and the bit stays 1.
   * - An APB access whose setup phase is the ``apb_pclk`` cycle in which ``apb_presetn`` rises
     - One or two wait states (0 or 1 when the setup phase is the next cycle), then the access completes against the
       reset values.
   * - An APB access between the fall of ``apb_presetn`` and the start of the internal reset
     - The access completes normally, and the reset then clears its effect.
   * - A word with ``report_first`` inside a report
     - When a report can start, the word is accepted, the interrupted report is dropped as malformed, and the word
       starts a new report in the same queue. While the enable is cleared, ``report_ready`` stays 0 for the word, and
       the interrupted report is dropped when the word is accepted after the enable is set.
   * - A core reset while a beat is held on the precoder stream
     - A beat that has not moved before the internal reset begins is lost, because ``precoder_valid`` falls in the
       first cycle of the internal reset (see `Core reset alone`_).
   * - A first word in the cycles after ``apb_presetn`` falls
     - It is accepted up to the fifth ``clk`` edge after the fall and is then received whole. Which of these cycles
       is the last is free.
   * - A core reset while a word is held on the report stream
     - The word is not taken during the reset. After it, the word starts a report if it has ``report_first``, and is
       discarded otherwise.
   * - An event in the last cycles before a core reset
     - It is lost if no transfer has taken it when the internal reset begins.
   * - A register read while an event updates that register
     - The read returns the value from before or after the event, and either is allowed.
   * - The last beat of a report and a waiting first word in the same cycle
     - As for a first word while both queues hold reports, the word is accepted in a later cycle.
