=================
Integration notes
=================

``cjt_reconstructor`` is handed to chip integration as one hard block, release 1.1. The SoC carries two instances,
one for each cell group, and both are the same block with the same views. Each instance has its own report stream
from a UCI decoder, precoder stream to a weight loader, APB window, interrupt, resets and scan chains. The instances
share no logic, and the ID register reads the same in both, so software tells them apart by address. A SoC that
needs the 16-lane throughput uses the derivative of `The 16-lane derivative`_ instead. Release 1.2 is the same
design in a smaller outline, under the same cell name with its pins moved, and `Release 1.2`_ gives what changes for
you.

This guide gives what you need to place, connect, time and test an instance. Release 1.1 is the layout of release
1.0 with one ECO in the APB registers, so many figures are those of release 1.0, and each figure names its run:

- the ECO development run in ``build/eco1`` at commit f9361de, whose views of release 1.1 are in
  ``build/eco1/views``; the release run (``make signoff THREADS=8 RELEASE=1`` from a clean clone of commit 6a40c7f)
  repeated its database, sign-off figures and checks exactly,
- the run of commit 95a0c73, a full ``make signoff`` of release 1.0 from a clean clone that gave SIGNOFF PASS with
  every project check passing (views in ``build/views``), for the figures that the ECO leaves as they were,
- the runs on the release 1.0 layout recorded in Hand-off views for release 1.1 and in Flat timing of two instances.

Each figure also names the report that gives it, so that you can read it again.


Changes in release 1.1
======================

Release 1.1 refuses unprivileged APB writes. A write with ``apb_pprot[0]`` = 0 ends with ``apb_pslverr`` = 1 and has
no effect, while reads are served for every ``apb_pprot`` value (Interface description, section Registers). Release
1.0 ignores ``apb_pprot``. Drive ``apb_pprot[0]`` to 1 on every write that software means to take effect. If your
APB bridge ties ``apb_pprot`` to 0, every write is refused and the block never starts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 1.1
   * - Registers
     - Unprivileged writes refused, as above. No register, port, clock or scan chain is added
   * - Ports, pins, outline, clock tree
     - Unchanged (signoff's ``frozen`` check in the ECO development run: 0 changes). The abstract and the scan
       chain order equal release 1.0's apart from their headers
   * - Layout
     - 153 cells added and 92 removed in the APB registers, 59,549 placed cells against 59,488
   * - Views
     - Rebuilt from the ECO database into ``build/eco1/views`` by ``make eco1``
   * - Timing models
     - ``shift`` models at SS and FF added to the ``func`` models
   * - ``shift`` SDC
     - ``scan_enable`` held at 1 on the ``SE`` pins of the scan flip-flops, not at the port (see `Scan`_)
   * - APB input hold at FF
     - 21.9 ps, against 31.2 ps in release 1.0 (see `Port budgets and clock latency`_)


The 16-lane derivative
======================

A SoC that needs a full report within 6,400 cycles uses the derivative ``cjt_reconstructor16`` in place of
``cjt_reconstructor``. It is the block of release 1.1 with 16 term lanes (Specification, section Derivative with 16
lanes). Its ports, port budgets, clocks, resets, modes, registers and privileged writes are those of release 1.1,
and its ID register reads 0x434A5410 in place of 0x434A540C, so software can tell the two apart. The figures in the
rest of this guide are those of release 1.1 and do not apply to the derivative. Its own figures are given in this
section.

Every figure of this section comes from the derivative's release run, ``make signoff THREADS=8 RELEASE=1`` from a
clean clone of commit 481eef1 (cjt_reconstructor16 release 1.0), and equals that of the development run in
``build/cjt_reconstructor16`` at commit b011107. Each figure also names the file that gives it, under
``build/cjt_reconstructor16`` unless the path says otherwise.

``make d16`` builds the derivative's views in ``build/cjt_reconstructor16/views`` with the names below, and
``make d16-signoff`` signs it off. A SoC library must never hold two different hard macros of one name, so every
view of the derivative carries its own name. Keep these names when you install the views.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Name
   * - GDS and LEF
     - Cell ``cjt_reconstructor16`` in ``cjt_reconstructor16.gds`` and ``cjt_reconstructor16.lef``
   * - Timing models of ``func``
     - Libraries ``cjt_reconstructor16_SS``, ``_TT`` and ``_FF``, each in a ``.lib`` file of its name
   * - Timing models of ``shift``
     - Libraries ``cjt_reconstructor16_shift_SS`` and ``_shift_FF``
   * - Netlist and parasitics
     - ``cjt_reconstructor16.v``, ``cjt_reconstructor16_SS.spef``, ``_TT.spef`` and ``_FF.spef``
   * - Constraints of each mode
     - ``cjt_reconstructor16_func.sdc`` and ``cjt_reconstructor16_shift.sdc``
   * - Scan chain order
     - ``cjt_reconstructor16_scan_chains.txt``

The views are made by the scripts of release 1.x, so `Hand-off views`_ describes their contents. Use them as you use
those of release 1.1.

Differences from release 1.1
----------------------------

The table lists what you see differently at the boundary of the derivative. The sections below give each figure
with its source.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - ``cjt_reconstructor16``
   * - Die
     - 183.114 x 132.030 um
     - 194.076 x 139.860 um
   * - Keep-out in R0
     - (165.114, 114.030) to (183.114, 132.030) um
     - (176.076, 121.860) to (194.076, 139.860) um
   * - Abstract over the keep-out
     - The upper edge of one M8 VDD strap
     - Nothing
   * - M9 straps of each rail, strap ends fed
     - 17, 32
     - 18, 34
   * - Flip-flops, clock gates
     - 6,088, 106
     - 6,807, 130
   * - Scan chains on ``clk``
     - 853 flip-flops in chains 0 to 5, 847 in chain 6, every ``scan_out`` inverted
     - 955 flip-flops in chains 0 to 5, 954 in chain 6, ``scan_out[6]`` not inverted
   * - Cycles per full report
     - 7,296
     - 5,014
   * - ``clk`` insertion delay at SS, late
     - 367.2 ps
     - 375.9 ps
   * - Hold at FF inside the block, at ``precoder_ready``
     - +5.0 ps, 37.7 ps
     - +3.3 ps, 13.1 ps
   * - Workload power at TT (ESTIMATE)
     - 37.31 mW
     - 41.89 mW
   * - Block's IR drop with the strap ends fed (ESTIMATE)
     - 2.23%, 0.77% left to the SoC grid
     - 2.59%, 0.41% left to the SoC grid
   * - Drivers without parasitics in the SPEF
     - 566
     - 624

Placement of the derivative
---------------------------

The derivative is 194.076 x 139.860 um, with its core of 189.756 x 135.540 um starting at (2.16, 2.16) um
(``SIZE`` of ``cjt_reconstructor16.lef``, and ``checks/logs/outline.log``). Its pins lie on the same edges and
layers as those of release 1.1, in the regions of the Specification, section Macros and pins of the derivative. The
pin placer puts each pin near the logic that it serves, so the pins cover only part of a region. The last column
gives the span of the pin centers in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 8 22 22

   * - Edge
     - Ports
     - Pins
     - Layer
     - Region
     - Pins in the LEF
   * - West
     - Report input (``report_*``)
     - 68
     - M4
     - y = 37.76 to 101.68 um
     - y = 89.53 to 101.63 um
   * - East
     - Precoder output (``precoder_*``), none beside the keep-out
     - 67
     - M4
     - y = 0 to 119.86 um
     - y = 44.32 to 119.10 um
   * - South
     - APB, ``apb_irq``, scan, ``clk`` and ``rst_n``
     - 111
     - M5
     - The whole edge
     - x = 0.73 to 193.31 um

The north edge has no pins. Place an instance in R0, MX, MY or R180, as for release 1.x.

The 18 x 18 um keep-out for the monitor is again in the northeast corner, from (176.076, 121.860) to
(194.076, 139.860) um in R0. The derivative draws no supply wiring there, so its abstract obstructs nothing over the
keep-out (header of ``cjt_reconstructor16.lef``, and ``make check-abstract`` in
``flow/logs/check_abstract.log``). The M9 straps in the columns of the keep-out (VDD at x = 178.16 and 188.96 um,
VSS at x = 176.16 and 186.96 um) end at y = 120.86 um, 1 um below it, and can be fed from the south only.

Port budgets and clock latency of the derivative
------------------------------------------------

The derivative's SDCs give every port the outside budget of release 1.1, from the clock edge at the port register
nearest the mean clock arrival, as in `Port budgets and clock latency`_. The drivers and loads of the SDC are also
those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 16 15 15

   * - Interface
     - Clock
     - Outside budget
     - Setup slack at SS
     - Hold slack at SS
     - Hold slack at FF
   * - Report input
     - ``clk``
     - 400 ps
     - 206.9 ps
     - 80.7 ps
     - 31.1 ps
   * - ``report_ready``
     - ``clk``
     - 400 ps
     - 192.4 ps
     - 135.9 ps
     - 66.4 ps
   * - Precoder output
     - ``clk``
     - 500 ps
     - 105.9 ps
     - 99.2 ps
     - 48.6 ps
   * - ``precoder_ready``
     - ``clk``
     - 500 ps
     - 66.0 ps
     - 42.7 ps
     - 13.1 ps
   * - APB inputs
     - ``apb_pclk``
     - 5 ns
     - 4,476.2 ps
     - 67.7 ps
     - 30.3 ps
   * - APB outputs
     - ``apb_pclk``
     - 5 ns
     - 4,652.6 ps
     - 96.2 ps
     - 46.2 ps

The slacks are the block's own, from ``views/reports/port_budgets_SS.txt`` and ``port_budgets_FF.txt``.
``precoder_ready`` has less hold at FF than in release 1.1 (37.7 ps). Its paths into ``precoder_data`` are among the
worst setup paths, so the derivative's hold repairs leave the input's trunk free of hold buffers and delay only the
short branches behind it (run record Derivative: margins at their cause and the first release). Its worst hold path
ends at ``u_normalizer.precoder_last_reg``. The SDC takes the minimum delay outside as 0, so any skew of your clocks
between the weight loader and the block comes off this figure first.

For the 156 port registers of ``clk``, the spread around the mean clock arrival was measured as follows. The 48
port registers of ``apb_pclk`` lie within 1.8 ps of their mean in every source.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Source
     - SS
     - FF
   * - ``views/reports/port_budgets_CORNER.txt``, from the hand-off netlist, SPEF and SDC
     - -14.8 to +9.7 ps
     - -7.6 to +7.5 ps
   * - ``scripts/clock_tree.tcl`` on the final database (``checks/logs/clock_tree_CORNER.log``)
     - -14.8 to +9.7 ps
     - -7.6 to +7.5 ps
   * - Sign-off's ``clocks`` check (``port_skew``), the farthest register only
     - 12.4 ps
     - 7.4 ps

Allow for 14.8 ps at SS and 7.6 ps at FF. Model the block's clock pins with the insertion delay below, the mean
clock arrival over the flip-flops of each clock with the SDC's 5% derate (``port_budgets_CORNER.txt``). The timing
models already carry it in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - SS, late / early
     - TT, late / early
     - FF, late / early
   * - ``clk``
     - 375.9 / 327.4 ps
     - 279.9 / 244.3 ps
     - 225.0 / 196.9 ps
   * - ``apb_pclk``
     - 92.9 / 78.2 ps
     - 67.7 / 57.5 ps
     - 53.5 / 45.6 ps

The clock latency as signoff defines it, the mean over the flip-flops of the point midway between the early and the
late arrival, is 351.7 ps for ``clk`` and 85.5 ps for ``apb_pclk`` at SS, and 211.0 ps and 49.6 ps at FF
(``checks/logs/clock_tree_SS.log`` and ``clock_tree_FF.log``). Signoff's ``clock_latency_ns`` at SS equals the
``clk`` figure. The same check read a ``clk`` skew of 30.8 ps at SS and 21.5 ps at FF.

The block's own timing is summarized below (first lines of ``views/reports/timing_MODE_CORNER.txt``). Every report
has 0 unconstrained endpoints, and every one of the 6,815 register clock pins receives its active edge.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +66.0 ps
     - +29.2 ps
   * - ``func``
     - TT
     - +171.9 ps
     - +15.9 ps
   * - ``func``
     - FF
     - +219.6 ps
     - +3.3 ps
   * - ``shift``
     - SS
     - +716.4 ps
     - +29.2 ps
   * - ``shift``
     - TT
     - +800.4 ps
     - +15.9 ps
   * - ``shift``
     - FF
     - +847.4 ps
     - +3.3 ps

The worst setup path in ``func`` runs from ``precoder_ready`` into ``u_normalizer.precoder_data[35]_reg``, followed
at +66.9 ps by ``u_unpacker.u_parser.walk_bits[29]_reg``. The worst hold path at FF ends at the write enable of
basis table 2 (``u_basis_builder.g_table[2].u_table.u_macro``, ESTIMATE), and at SS inside lane 14. In ``shift``
the worst setup path is the bounded crossing into ``u_apb_regs.u_event_crossing.u_handshake.u_request_sync``.
Sign-off (``build/signoff/cjt_reconstructor16/report.json``) gave setup slacks of +66.9 ps at SS, +172.7 ps at TT
and +218.1 ps at FF in ``func``, hold slacks of +29.2 ps, +15.9 ps and +3.3 ps, and in ``shift`` setup slacks of
+716.4 ps at SS and +847.4 ps at FF. It picks the reference register of the port delays in its own session, so its
slack on the ``precoder_ready`` paths differs from the reports by about 1 ps.

The SPEF leaves 624 drivers without parasitics (the first lines of each timing report). They are 540 dummy loads of
the clock trees, 20 unread input ports and 64 basis-table read-data bits that nothing reads, and none of them drives
a wire.

Flat timing of the derivative
-----------------------------

``make d16-checks`` runs ``make flat-parent`` on the derivative's views. It gave the following hold slacks at FF
(``checks/flat/logs/flat_parent_func.log``). The ``shift`` mode gave the same figures in every class
(``flat_parent_shift.log``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Hold at FF (ps)
     - Parent
     - Block
     - Change
   * - Register to register
     - 7.0
     - 7.0
     - -0.0
   * - Input port to register
     - 12.3
     - 13.1
     - -0.8
   * - Register to output port
     - 46.2
     - 46.2
     - +0.0
   * - Scan input (SI)
     - 8.7
     - 8.7
     - -0.0
   * - SRAM inputs (ESTIMATE)
     - 3.3
     - 3.3
     - -0.0
   * - Clock gate enable
     - 54.3
     - 54.3
     - +0.0

No class reads below 0 in the parent, and the worst hold in the parent is the block's own +3.3 ps. As in release
1.x, only the input paths lose more than 0.1 ps, here 0.8 ps on the path from ``precoder_ready`` into
``u_normalizer.precoder_last_reg``. A clock tree of yours above the two ``clk`` pins adds to this loss, so the
13.1 ps of ``precoder_ready`` is the input hold to watch.

Power of the derivative
-----------------------

The supply pins are 18 M9 straps for each of VDD and VSS, 1.6 um wide at a 10.8 um pitch and 0.4 um apart, as in
release 1.x. Connect your grid to their north and south ends at least. The workload power comes from the same
gate-level simulation of ``+test=workload`` as in release 1.x, over one full report in steady state, which takes
5,014 cycles with 16 lanes (``views/reports/power_TT.txt``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power at TT
   * - SRAM, from the Liberty views (ESTIMATE)
     - 9.57 mW
   * - SRAM, the specification's assumed 1.5 mW for each of 8 macros (ESTIMATE)
     - 12.00 mW
   * - Clock network
     - 6.28 mW
   * - Logic, flip-flops and gates
     - 13.95 mW
   * - Leakage of the standard cells
     - 0.09 mW
   * - Total (ESTIMATE)
     - 41.89 mW

At that total, with each rail fed only at the 34 ends of its M9 straps, the block's worst static drop is as follows
(``views/reports/ir_drop_TT.txt`` and ``flow/logs/views_power.log``, an ESTIMATE). The drops of the block and of the
SoC grid add, and together they must stay within 3% on each rail. Your grid must hold its drop up to the strap ends
to the share that is left, which is smaller than for release 1.x.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Block's worst drop at TT
     - Left to the SoC grid
   * - VDD
     - 16.9 mV, 2.41% of 0.7 V
     - 0.59%, 4.1 mV
   * - VSS
     - 18.1 mV, 2.59% of 0.7 V
     - 0.41%, 2.9 mV

Sign-off gives a second estimate of each (``build/signoff/cjt_reconstructor16/report.json``). Its power check gave
41.12 mW from its own run of ``+test=workload``, averaged over that run's 21,483 ns (``workload_ns``) rather than
over one report in steady state, with 21.01 mW in the SRAMs. Its IR check holds each M9 strap at the supply along
its whole length and gave a worst drop of 0.95% (6.64 mV on VSS, at ``u_normalizer.buffers[1]``) and 0.87% on VDD.
Size your grid from the table above, which assumes only the strap ends.

Scan of the derivative
----------------------

The derivative has eight scan chains, seven on ``clk`` and one on ``apb_pclk``, shifted as in `Scan`_. The lengths
are those of ``views/cjt_reconstructor16_scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 20 14 18

   * - Chain
     - Shift clock
     - Scan in
     - Scan out
     - Flip-flops
     - ``scan_out``
   * - 0 to 5
     - ``clk``
     - ``scan_in[5:0]``
     - ``scan_out[5:0]``
     - 955 each
     - inverted
   * - 6
     - ``clk``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 954
     - not inverted
   * - 7
     - ``apb_pclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 123
     - inverted

Chain 6 has an even length, so it returns its input at ``scan_out[6]`` without inversion. Set your tester's
expected values for that chain accordingly. The project's scan shift simulation passed through all eight chains of
the final netlist (``checks/logs/scan_shift.log``).

The derivative's ``shift`` SDC holds ``scan_enable`` at 1 on the ``SE`` pins of its 6,807 scan flip-flops and times
the port into the ``SE`` pins of the 130 clock gates, as release 1.1's does. The ``shift`` model at SS gives
``scan_enable`` a setup arc of 1,698.7 ps to ``clk`` (``cjt_reconstructor16_shift_SS.lib``). Unlike release 1.x,
``scan_enable`` has a port buffer of its own.


Release 1.2
===========

Release 1.2 is the design of release 1.1 re-implemented in a smaller outline, with fewer tie cells and less power
(Specification, section Release 1.2). Its RTL, ports, port budgets, clocks, resets, modes, registers, privileged
writes, ID value, SRAMs and scan chains are those of release 1.1, and its pins lie on the same edges and layers.
The die is smaller and the pins have moved, so you must place release 1.2 from its own abstract and route to its own
pin positions. The figures in the rest of this guide are those of release 1.1. Release 1.2's own figures are given in
this section.

Every figure of this section comes from the development run of commit 282390c in ``build/rel12``, whose sign-off
figures ``runs/signoff.csv`` records (commit f171709). Each figure also names the file that gives it, under
``build/rel12`` unless the path says otherwise. In that run ``signoff run signoff/cjt_reconstructor_rel12.toml``
gave SIGNOFF PASS with 28 checks passed, ``goals`` among them, and ``make rel12-checks`` passed every project check.
The release runs, ``make signoff THREADS=8 RELEASE=1`` from clean clones of commits 44cc416 and 5a7401d, signed
release 1.2 off under the release bars (SIGNOFF PASS, 29 checks passed, ``record`` among them) and repeated the
development run's figures, layout picture, tie cells and hold classes. The second fed signoff's IR check at the
strap ends. DRC was judged in the windows of five draws of signoff's ``drc`` check on the development run's layout,
109 of 192, and in nine draws on the release run's equal layout, 141 of 192, and not in the other 51. Power and IR
drop are estimates, as for release 1.1. The release 1.1 figures quoted here are those given elsewhere in this guide,
with their runs.

``make rel12`` builds release 1.2's views in ``build/rel12/views`` from ``build/rel12/flow/6_final.odb``, and
``make rel12-signoff`` signs it off and runs the project checks. The views are made by the view scripts of release 1.1
and carry the same file names and the same cell, ``cjt_reconstructor``, so `Hand-off views`_ describes their
contents. A SoC library must never hold two different hard macros of one name. Install the views of release 1.2 in
place of those of release 1.1, never beside them.

Changes from release 1.1
------------------------

The table lists what you see differently at the boundary of release 1.2. The sections below give each figure with
its source.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Release 1.2
   * - Die
     - 183.114 x 132.030 um (24,176.5 um\ :sup:`2`)
     - 156.276 x 112.860 um (17,637.3 um\ :sup:`2`)
   * - Core, from (2.16, 2.16) um
     - 178.794 x 127.710 um
     - 151.956 x 108.540 um
   * - Keep-out in R0
     - (165.114, 114.030) to (183.114, 132.030) um
     - (138.276, 94.860) to (156.276, 112.860) um
   * - Abstract over the keep-out
     - The upper edge of one M8 VDD strap
     - Nothing
   * - Pin positions
     - In the regions of the Specification, section Pins
     - Moved with the outline (see `Placement of release 1.2`_)
   * - M9 straps of each rail, strap ends fed
     - 17, 32
     - 14, 27
   * - Placed cells (sign-off's count)
     - 59,549
     - 54,803
   * - ``clk`` insertion delay at SS, late
     - 367.2 ps
     - 325.2 ps
   * - ``clk`` latency at SS and FF, as signoff defines it
     - 343.1 ps, 205.2 ps
     - 303.8 ps, 178.2 ps
   * - ``clk`` skew at SS and FF
     - 34.7 ps, 22.7 ps
     - 31.0 ps, 21.5 ps
   * - Spread of the ``clk`` port registers to allow for, SS and FF
     - 14.6 ps, 10.2 ps
     - 14.5 ps, 7.5 ps
   * - Setup at SS (sign-off)
     - +44.7 ps
     - +40.2 ps
   * - Hold at FF inside the block
     - +5.0 ps
     - +10.0 ps
   * - Worst input hold at FF
     - 21.9 ps (``apb_pwrite``)
     - 28.1 ps (``scan_in[0]``), 30.2 ps among the functional inputs (``report_data[12]``)
   * - Hold at FF of the APB inputs, report inputs and ``precoder_ready``
     - 21.9 ps, 29.1 ps, 37.7 ps
     - 32.6 ps, 30.2 ps, 39.7 ps
   * - Flat parent at FF, worst hold and input port to register
     - +5.0 ps, 21.3 ps
     - +9.0 ps, 28.8 ps
   * - Workload power at TT, clock network (ESTIMATE)
     - 37.31 mW, 5.29 mW
     - 36.08 mW, 4.10 mW
   * - Sign-off's power at TT (ESTIMATE)
     - 38.25 mW
     - 37.02 mW
   * - Block's IR drop with the strap ends fed, VDD and VSS (ESTIMATE)
     - 2.07% and 2.23%, 0.93% and 0.77% left to the SoC grid
     - 2.09% and 2.11%, 0.91% and 0.89% left to the SoC grid
   * - Sign-off's IR drop (ESTIMATE)
     - 0.84%, whole M9 pins fed
     - 2.29% and 2.32% with the strap ends fed, 0.71% and 0.68% left to the SoC grid
   * - Drivers without parasitics in the SPEF
     - 566
     - 84

Placement of release 1.2
------------------------

Release 1.2 is 156.276 x 112.860 um, with its core of 151.956 x 108.540 um starting at (2.16, 2.16) um (``SIZE`` of
``views/cjt_reconstructor.lef``, and ``checks/logs/outline.log``). Its pins lie on the edges and layers of release
1.1, and the north edge has none. The pin placer puts each pin near the logic that it serves, so the pins follow
release 1.2's own floorplan and cover only part of each edge. The last column gives the span of the pin centers along
the edge (``PINS`` of ``flow/6_final.def``, and the same in the LEF).

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 8 38

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pin centers
   * - West
     - Report input (``report_*``)
     - 68
     - M4
     - y = 67.164 to 73.596 um
   * - East
     - Precoder output (``precoder_*``)
     - 67
     - M4
     - y = 2.460 to 51.516 um
   * - South
     - APB, ``apb_irq``, scan, ``clk`` and ``rst_n``
     - 111
     - M5
     - x = 0.732 to 154.332 um

The report pins take 6.4 um of the west edge and end 2.0 um below the upper report queue, which starts at
y = 75.600 um (Specification, section Release 1.2). The precoder pins lie in the lower half of the east edge, well
clear of the keep-out. Place an instance in R0, MX, MY or R180 and choose its orientation as in `Placement`_.

The 18 x 18 um keep-out for the monitor is again in the northeast corner, from (138.276, 94.860) to
(156.276, 112.860) um in R0. Release 1.2 draws no supply wiring there, so its abstract obstructs nothing over the
keep-out (header of ``cjt_reconstructor.lef``, and ``make check-abstract`` in ``flow/logs/check_abstract.log``). The
M9 straps in the columns of the keep-out (VDD at x = 146.56 um, VSS at x = 144.56 um) end at y = 93.86 um, 1 um below
it, and can be fed from the south only.

Port budgets and clock latency of release 1.2
---------------------------------------------

Release 1.2's SDCs give every port the outside budget, driver and load of release 1.1, from the clock edge at the
port register nearest the mean clock arrival, as in `Port budgets and clock latency`_. In ``func`` the scan inputs
and outputs are timed as well, with 500 ps on ``clk`` and 5 ns on ``apb_pclk``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 16 15 15

   * - Interface
     - Clock
     - Outside budget
     - Setup slack at SS
     - Hold slack at SS
     - Hold slack at FF
   * - Report input
     - ``clk``
     - 400 ps
     - 115.1 ps
     - 94.0 ps
     - 30.2 ps
   * - ``report_ready``
     - ``clk``
     - 400 ps
     - 273.0 ps
     - 159.5 ps
     - 78.9 ps
   * - Precoder output
     - ``clk``
     - 500 ps
     - 108.4 ps
     - 110.7 ps
     - 53.3 ps
   * - ``precoder_ready``
     - ``clk``
     - 500 ps
     - 44.5 ps
     - 100.3 ps
     - 39.7 ps
   * - APB inputs
     - ``apb_pclk``
     - 5 ns
     - 4,212.2 ps
     - 76.9 ps
     - 32.6 ps
   * - APB outputs
     - ``apb_pclk``
     - 5 ns
     - 4,791.7 ps
     - 99.2 ps
     - 45.5 ps
   * - Scan inputs
     - ``clk``, ``apb_pclk``
     - 500 ps, 5 ns
     - 209.0 ps
     - 63.8 ps
     - 28.1 ps
   * - Scan outputs
     - ``clk``, ``apb_pclk``
     - 500 ps, 5 ns
     - 187.8 ps
     - 116.1 ps
     - 52.6 ps

The slacks are the block's own, from ``views/reports/port_budgets_SS.txt`` and ``port_budgets_FF.txt``. Every port
meets its full budget, although the report inputs and the precoder outputs have less setup at SS than in release 1.1
(193.9 ps and 163.6 ps).

Release 1.2's worst input hold at FF is 28.1 ps, at ``scan_in[0]``, into the SI pin of the first flip-flop of chain 0
(``u_datapath.lanes[1].term_lane.second_pass.active_second[0]_reg``). The worst functional input is
``report_data[12]`` with 30.2 ps, into ``u_report_queue.word_data[12]_reg``, and the worst APB input is
``apb_pwdata[17]`` with 32.6 ps (``apb_pwrite``, release 1.1's worst with 21.9 ps, has 38.5 ps). No input path is
among the worst hold paths of ``views/reports/timing_func_FF.txt``, whose hold WNS of +10.0 ps lies between two
registers of lane 5. The SDC takes the minimum delay outside as 0, so any skew of your clocks between a partner and
the block comes off these figures first.

For the 156 port registers of ``clk``, the spread around the mean clock arrival was measured as follows. The 48
port registers of ``apb_pclk`` lie within 2.0 ps of their mean in every source.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Source
     - SS
     - FF
   * - ``views/reports/port_budgets_CORNER.txt``, from the hand-off netlist, SPEF and SDC
     - -11.6 to +14.5 ps
     - -6.9 to +7.5 ps
   * - ``scripts/clock_tree.tcl`` on the final database (``checks/logs/clock_tree_CORNER.log``)
     - -11.6 to +14.5 ps
     - -6.9 to +7.5 ps
   * - Sign-off's ``clocks`` check (``port_skew``), the farthest register only
     - 13.5 ps
     - 6.9 ps

Allow for 14.5 ps at SS and 7.5 ps at FF. Model the block's clock pins with the insertion delay below, the mean
clock arrival over the flip-flops of each clock with the SDC's 5% derate (``port_budgets_CORNER.txt``). The timing
models already carry it in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - SS, late / early
     - TT, late / early
     - FF, late / early
   * - ``clk``
     - 325.2 / 282.4 ps
     - 238.8 / 208.1 ps
     - 190.2 / 166.3 ps
   * - ``apb_pclk``
     - 86.8 / 73.1 ps
     - 63.1 / 53.7 ps
     - 49.7 / 42.5 ps

Where you need one latency figure for each clock, use the clock latency as signoff defines it, the mean over the
flip-flops of the point midway between the early and the late arrival. The clock tree check gave the SS and FF
figures below (``checks/logs/clock_tree_SS.log`` and ``clock_tree_FF.log``). Sign-off read the same figures at SS and
FF and gives the TT figures (``clock_arrival_CLOCK_MODE_CORNER_ns`` in
``build/signoff/cjt_reconstructor_rel12/report.json``, equal in ``func`` and ``shift``). Its ``clock_latency_ns``
equals the ``clk`` figure at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock latency
     - SS
     - TT
     - FF
   * - ``clk``
     - 303.8 ps
     - 223.5 ps
     - 178.2 ps
   * - ``apb_pclk``
     - 80.0 ps
     - 58.4 ps
     - 46.1 ps

The same check read a ``clk`` skew of 31.0 ps at SS and 21.5 ps at FF, and counted 812 buffers and inverters in
the ``clk`` tree and no dummy loads. Release 1.2 builds the tree with BUFx6f at the sink clusters and adds no dummy
loads (Specification, section Release 1.2).

The block's own timing is summarized below (first lines of ``views/reports/timing_MODE_CORNER.txt``). Every report
has 0 unconstrained endpoints, and every one of the 6,096 register clock pins receives its active edge.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - ``func``
     - SS
     - +40.2 ps
     - +31.6 ps
   * - ``func``
     - TT
     - +166.4 ps
     - +17.3 ps
   * - ``func``
     - FF
     - +225.2 ps
     - +10.0 ps
   * - ``shift``
     - SS
     - +762.3 ps
     - +31.6 ps
   * - ``shift``
     - TT
     - +836.3 ps
     - +17.3 ps
   * - ``shift``
     - FF
     - +877.6 ps
     - +10.0 ps

The worst setup path in ``func`` at SS runs inside the power accumulator, from ``carry_q[12]_reg`` to
``square[30]_reg``, followed at +43.5 ps by a path in lane 5 and at +44.5 ps by ``precoder_ready``. At TT and FF it
runs from ``precoder_ready`` into ``u_normalizer.precoder_data[2]_reg``. The worst hold path at FF runs from
``theta_amp[6]_reg`` to ``lookup_amp[6]_reg`` of ``u_datapath.lanes[5].term_lane``, and at SS inside lane 11. In
``shift`` the worst setup path is the crossing into ``u_apb_regs.u_busy_sync``. Sign-off
(``build/signoff/cjt_reconstructor_rel12/report.json``) gave setup slacks of +40.2 ps at SS, +168.0 ps at TT and
+225.0 ps at FF in ``func``, hold slacks of +31.6 ps, +17.3 ps and +10.0 ps, and in ``shift`` setup slacks of
+762.3 ps at SS and +877.6 ps at FF. It picks the reference register of the port delays in its own session, so its
slack on the ``precoder_ready`` paths differs from the reports by up to 1.6 ps.

The SPEF leaves 84 drivers without parasitics (the first lines of each timing report), against release 1.1's 566,
of which 482 were dummy loads of the clock tree that release 1.2 does not have.

Flat timing of release 1.2
--------------------------

``make rel12-checks`` runs the project checks on release 1.2, ``make flat-parent`` on its views among them. It gave
the following hold slacks at FF (``checks/flat/logs/flat_parent_func.log``). The ``shift`` mode gave the same
figures in every class (``flat_parent_shift.log``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Hold at FF (ps)
     - Parent
     - Block
     - Change
   * - Register to register
     - 9.2
     - 10.0
     - -0.8
   * - Input port to register
     - 28.8
     - 30.2
     - -1.4
   * - Register to output port
     - 45.5
     - 45.5
     - +0.0
   * - Scan input (SI)
     - 10.2
     - 10.2
     - +0.0
   * - SRAM inputs (ESTIMATE)
     - 9.0
     - 10.2
     - -1.2
   * - Clock gate enable
     - 54.8
     - 56.0
     - -1.2

No class reads below 0 in the parent, and the worst hold in the parent is 9.0 ps, at a write-data input of report
queue 1 (``u_report_queue.g_queue[1].u_queue.u_macro``, ESTIMATE). Unlike release 1.1, the paths between registers,
into the SRAMs and into the clock gates also lose 0.8 to 1.2 ps in the parent. The input paths lose 1.4 ps, on the
path from ``report_data[12]`` into ``u_report_queue.word_data[12]_reg``. A clock tree of yours above the two ``clk``
pins adds to these losses, as described in `Flat timing in the parent`_.

Power of release 1.2
--------------------

The supply pins are 14 M9 straps for each of VDD and VSS, 1.6 um wide at a 10.8 um pitch and 0.4 um apart, as in
release 1.1. Connect your grid to their north and south ends at least. The workload power comes from the same
gate-level simulation of ``+test=workload`` as in release 1.1, read with the extracted parasitics and the hand-off
SDC (``views/reports/power_TT.txt``).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power at TT
   * - SRAM, from the Liberty views (ESTIMATE)
     - 7.83 mW
   * - SRAM, the specification's assumed 1.5 mW for each of 8 macros (ESTIMATE)
     - 12.00 mW
   * - Clock network
     - 4.10 mW
   * - Logic, flip-flops and gates
     - 12.10 mW
   * - Leakage of the standard cells
     - 0.06 mW
   * - Total (ESTIMATE)
     - 36.08 mW

At that total, with each rail fed only at 27 ends of its M9 straps, the block's worst static drop is as follows
(``views/reports/ir_drop_TT.txt``, an ESTIMATE). The drops of the block and of the SoC grid add, and together they
must stay within 3% on each rail. Your grid must hold its drop up to the strap ends to the share that is left.
Sign-off's figure with the same feed, given below, is higher and leaves less.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Block's worst drop at TT
     - Left to the SoC grid
   * - VDD
     - 14.6 mV, 2.09% of 0.7 V
     - 0.91%, 6.4 mV
   * - VSS
     - 14.8 mV, 2.11% of 0.7 V
     - 0.89%, 6.2 mV

Sign-off gives a second estimate of each (``build/signoff/cjt_reconstructor_rel12/report.json``). Its power check
gave 37.02 mW from its own run of ``+test=workload``, averaged over that run's 26,703.3 ns (``workload_ns``), with
20.04 mW in the SRAMs, within the level's goal of 37.3 mW. From commit 5a7401d its IR check feeds each rail at the
same 27 strap ends and reads 2.29% on VDD (16.0 mV) and 2.32% on VSS (16.3 mV), which leaves 0.71% and 0.68% to
your grid. It solves at the higher power and is the figure to size your grid from. Fed along the whole M9 pins, as
in the development run of 282390c, it read 0.86% and 0.78%.

Scan of release 1.2
-------------------

Release 1.2 has the eight chains of release 1.1, with the same lengths (853 flip-flops in chains 0 to 5, 847 in
chain 6 and 123 in chain 7), every ``scan_out`` inverted (``views/cjt_reconstructor_scan_chains.txt``). The flow
sets the order along the clock tree of each layout, so take your expected values from release 1.2's own order file.
Its ``shift`` SDC holds ``scan_enable`` at 1 on the ``SE`` pins of the 6,088 scan flip-flops, as release 1.1's does.
The project's scan shift simulation passed through all eight chains of the final netlist
(``checks/logs/scan_shift.log``).




Release 1.3
===========

Release 1.3, the 1.2 GHz grade of ``cjt_reconstructor``, is signed off (Release 1.3, the release note). It keeps
release 1.2's abstract: outline, pin positions and shapes, macro places, keep-out and M9 straps, so a SoC that holds
release 1.2's slot will take it without a change of floorplan. Its ports, budgets in absolute time (report 400 ps,
precoder 500 ps, APB 5 ns), modes and scan chains are release 1.2's; the ``func`` SDC and the Liberty models carry
``clk`` at 833 ps.

The figures below come from the signed-off layout (run record Release 1.3, sections Pins fixed: routing, ECO and
sign-off, and Release run; the release run of ca34890 repeated the layout of 4ce55b5's run).

- Port slack at SS from the views' port budgets (worst port of each interface): report inputs +35.0 ps,
  ``report_ready`` +148.7 ps, precoder outputs +82.0 ps, ``precoder_ready`` +13.5 ps; report inputs' hold +10.5 ps at
  FF.
- A flat parent of two instances holds +9.2 ps at FF in ``func`` and ``shift`` (the SDC's ``BUFx4`` standing in for
  the SoC's clock driver).
- 41.99 mW on the workload at TT (an estimate: the SRAM views are typical only), and 2.66% (18.6 mV) of IR drop with
  each rail fed at its 27 strap ends (signoff), which leaves 0.34% of the 3% to the SoC grid.
- The core's APB reset synchronizer is bounded to one ``clk`` period from the ``apb_presetn`` pin, 833 ps, with
  +741.7 ps of slack at SS.

Hand-off views
==============

``make eco1`` writes the views of release 1.1 into ``build/eco1/views`` from the ECO's final database,
``build/eco1/flow/6_final.odb`` (Specification, section Release 1.1). The ECO starts from the final database of
release 1.0, ``build/flow/6_final.odb``, and make builds that first on a clean checkout. ``make final gds views``
still builds release 1.0 and writes its views into ``build/views`` (``VIEWS_DIR``, with ``FLOW_DIR`` defaulting to
``build/flow``). In the run of commit 95a0c73 ``make views`` took about 10 minutes on 8 threads, 3.5 of them in the
activity simulation for the power report, which runs again only when the netlist has changed.

The table names the files of release 1.1 in ``build/eco1/views``. A rebuild of release 1.0 from this checkout writes
the same files into ``build/views``. Release 1.0 as first handed over (commit 8c1062a) had no ``shift`` models.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``cjt_reconstructor.gds``
     - Final layout
   * - ``cjt_reconstructor.lef``
     - Abstract: outline, pins, and obstructions on every occupied layer over the whole block except the keep-out,
       where only the block's own M8 supply wiring is obstructed
   * - ``cjt_reconstructor_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models of the ``func`` mode, each written in an OpenROAD session of its own corner
   * - ``cjt_reconstructor_shift_SS.lib``, ``_shift_FF.lib``
     - Timing models of the ``shift`` mode, one session for each corner
   * - ``cjt_reconstructor.v``
     - Final gate-level netlist, with the scan chains stitched
   * - ``cjt_reconstructor_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the final layout. ASAP7 has one set of extraction rules, so the three files are the same
   * - ``cjt_reconstructor_func.sdc``, ``cjt_reconstructor_shift.sdc``
     - Constraints for each mode, as plain SDC that sources no other script
   * - ``cjt_reconstructor_scan_chains.txt``
     - Order of every scan chain, traced in the final database
   * - ``reports/timing_MODE_CORNER.txt``
     - Worst paths of each path group, setup and hold, in ``func`` and ``shift`` at SS, TT and FF
   * - ``reports/port_budgets_CORNER.txt``
     - Outside budget, slack and port register of every port in ``func``, with the mean clock arrival
   * - ``reports/power_TT.txt``, ``reports/ir_drop_TT.txt``
     - Power of the sustained workload at TT by group, and the static IR drop of each rail at that power

The GDS, netlist and SPEF are copies of the flow's own files. Every other file says in its header that it is
generated, by which script, from which database and at which commit. The timing reports are made in OpenSTA from
the netlist, SPEF and SDC of this table, which is what you read at the parent, and every hand-off SDC is checked
there to read without a warning against the netlist.

The timing models leave out the drivers that the block's own SDC puts on its inputs, because your drivers will be
timed in their place. They include the insertion delay of the block's clock trees and no source latency, so you time
the clock at the block's ``clk`` and ``apb_pclk`` pins.

Both sets of models describe the cell ``cjt_reconstructor``, so read the library of the mode that you time. The
``shift`` models are written from the ``shift`` SDC. They have no arcs on ``rst_n``, ``apb_presetn`` and
``scan_mode``, which that SDC holds, nor on ``apb_pready``, which is constant in ``shift``. ``scan_enable`` has a
setup arc from the clock gates' ``SE`` pins, 1,098 ps at SS on the release 1.0 layout (Hand-off views for release
1.1, section Shift timing models). Each model is read back in the session that writes it, and the flow fails unless
every ``scan_in`` has a setup and a hold arc and every ``scan_out`` a clock-to-output arc.

``make check-abstract`` reads the built LEF and fails if any obstruction on M1 to M7 or any pin lies over the
keep-out, or if M1 to M7 are not obstructed over the rest of the block. It fails when the LEF is missing.
``ABSTRACT_LEF`` selects another LEF.


Placement
=========

The block is 183.114 x 132.030 um (``SIZE`` of the LEF). Its core of 178.794 x 127.710 um starts at (2.16, 2.16) um,
inside a margin of 2.16 um on every side. The pins lie on three edges, and the north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Edge
     - Ports
     - Layer
   * - West
     - Report input (``report_*``)
     - M4
   * - East
     - Precoder output (``precoder_*``), none beside the keep-out
     - M4
   * - South
     - APB, ``apb_irq``, scan, ``clk`` and ``rst_n``
     - M5

The pin regions are listed in the Specification, section Pins. Place an instance in R0, MX, MY or R180, which keep
the layer directions. Mirroring moves the pin edges and the keep-out with it, so choose for each instance the
orientation that puts the report pins toward its UCI decoder and the precoder pins toward its weight loader.

The block uses M1 to M7 for its signals and M8 and M9 for its power mesh. The abstract obstructs M1 to M9 over the
whole block outside the keep-out, so no SoC wire can cross an instance.

Keep-out and monitor
--------------------

An 18 x 18 um keep-out at the northeast corner of each instance, from (165.114, 114.030) to (183.114, 132.030) um in
R0, is left for the die's process and thermal monitor. The block puts no cell, pin or M1 to M7 wire there, and no M9
strap. Its abstract obstructs there only the upper edge of one VDD strap that the block draws on M8, from
(165.114, 114.030) to (178.032, 114.960) um (header and ``OBS`` of ``cjt_reconstructor.lef``). Keep your M8 shapes
at the rule spacing from it.

You reach the monitor on M1 to M7 from outside the block across its north or east edge, which bound the keep-out on
two sides. The monitor's own supply comes from your grid. ``make check-abstract`` reports what the abstract obstructs
over the keep-out, and in the run of commit 95a0c73 it reported only this M8 rectangle.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - What you provide
   * - ``clk``
     - 1.0 GHz core clock. Both instances can share it.
   * - ``apb_pclk``
     - 100 MHz APB clock. The block assumes no phase relation to ``clk``, but ``clk`` must run at least about 4 times
       as fast, because the core must see an APB reset before the APB domain does, and at most 40 times as fast,
       because events of one kind at every ``clk`` cycle would then fill the core's pending counts (255) within a
       handshake round trip. You can stop ``apb_pclk`` between accesses. The core keeps working, holds up to 255
       events of each kind and the flags, and the APB side takes them once the clock runs again. A core reset while
       the clock is stopped leaves the core without a configuration word, so no report is accepted until
       ``apb_pclk`` runs again.
   * - ``rst_n``
     - Active-low core reset, asserted asynchronously. Hold it low for at least 8 ``clk`` cycles (8 ns) with ``clk``
       running.
   * - ``apb_presetn``
     - Active-low APB reset, asserted asynchronously. Hold it low for at least 4 ``apb_pclk`` cycles (40 ns) with
       ``apb_pclk`` and ``clk`` running, since the core also takes it through its own synchronizer. The hand-off SDC
       bounds the block's wire to that synchronizer to one ``clk`` period, as ``rst_n``'s.
   * - ``scan_enable``, ``scan_mode``
     - Tie both to 0 in functional use. The tester sets both to 1 for scan shift.

Both resets are synchronized inside the block, so a reset has no effect while its clock is stopped. At power-up,
start both clocks, hold both resets low for at least their minimum lengths and release them in either order. The
block sends its configuration word to the core once both domains are out of reset. Software then writes CONFIG and
sets the enable in CTRL, and the first report can follow. Later you can reset either domain alone while the other
keeps working. What each reset does alone, and what is seen at the ports while it lasts, are given in the Interface
description, section Resets.


Port budgets and clock latency
==============================

Each hand-off SDC gives the delay outside the block of every port from the clock edge at one register, the port
register nearest the mean clock arrival of its clock (``-reference_pin``). At the parent, the budget is therefore
measured from the clock as it arrives at the block's port registers, not at its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 16 15 15

   * - Interface
     - Clock
     - Outside budget
     - Setup slack at SS
     - Hold slack at SS
     - Hold slack at FF
   * - Report input
     - ``clk``
     - 400 ps
     - 193.9 ps
     - 84.1 ps
     - 29.1 ps
   * - ``report_ready``
     - ``clk``
     - 400 ps
     - 276.6 ps
     - 141.6 ps
     - 71.0 ps
   * - Precoder output
     - ``clk``
     - 500 ps
     - 163.6 ps
     - 100.3 ps
     - 50.2 ps
   * - ``precoder_ready``
     - ``clk``
     - 500 ps
     - 47.0 ps
     - 87.8 ps
     - 37.7 ps
   * - APB inputs
     - ``apb_pclk``
     - 5 ns
     - 4,542.6 ps
     - 56.4 ps
     - 21.9 ps
   * - APB outputs
     - ``apb_pclk``
     - 5 ns
     - 4,725.4 ps
     - 92.7 ps
     - 43.6 ps

The slacks are the block's own, from ``port_budgets_SS.txt`` and ``port_budgets_FF.txt`` of release 1.1 (ECO
development run). The rows of the two streams equal those of the run of commit 95a0c73 to 0.1 ps. The SDC drives
each input with ``BUFx4_ASAP7_75t_L`` and loads each output with 4 fF, the precoder outputs with 8 fF. Minimum
delays outside are 0 on every port. The outside budget is the part of the period left to the partner and the SoC
wiring, and the UCI decoder sits next to the west edge while the weight loader is across the die. Both streams
follow the valid and ready rules of the Interface description, section Streams.

The APB rows changed with the ECO. In the run of commit 95a0c73 the APB inputs had 4,539.6 ps of setup at SS and
71.1 ps and 31.2 ps of hold at SS and FF, and the outputs 4,718.0 ps, 93.1 ps and 43.8 ps. The paths from the APB
inputs into the 22 changed registers now run through the copied cones. The ECO removed the 15 hold buffers on the
old D nets, and the ECO stage adds hold buffers only where hold is below 0, so these paths have none. The worst
input at FF is now ``apb_pwrite`` with 21.9 ps (41.1 ps in release 1.0), followed by ``apb_pstrb[1]`` (23.3 ps) and
``apb_pwdata[1]`` (24.2 ps). ``apb_pprot[0]`` is now timed, with 33.6 ps of hold at FF.

The slacks already count where each port register is clocked. If you budget a port against the mean arrival of its
clock alone, allow for the spread of the port registers around that mean. For the 156 port registers of ``clk`` it
was measured as follows:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Source
     - SS
     - FF
   * - ``port_budgets_CORNER.txt``, from the hand-off netlist, SPEF and SDC, in the run of commit 95a0c73 and in
       release 1.1 (ECO development run) alike
     - -13.9 to +14.6 ps
     - -9.0 to +10.2 ps
   * - ``scripts/clock_tree.tcl`` on the release 1.0 layout, with the extracted wires (Hand-off views for release
       1.1, section Clock latency)
     - -13.9 to +14.6 ps
     - -9.0 to +10.2 ps
   * - Sign-off's ``clocks`` check (``port_skew``), the farthest register only, run of commit 95a0c73
     - 13.3 ps
     - 10.1 ps

Allow for 14.6 ps at SS and 10.2 ps at FF. The clock tree check of release 1.0 gave -11.5 to +19.8 ps at SS
(``build/checks/logs/clock_tree_SS.log`` of the run of commit 95a0c73), because it timed the tree without its
extracted wires (Specification, section Clock tree). The 49 port registers of ``apb_pclk`` lie within 1 ps of
their mean in every source.

Model the block's clock pins with the insertion delay below, which is the mean clock arrival over the flip-flops of
each clock with the SDC's 5% derate (``port_budgets_CORNER.txt`` of release 1.1, ECO development run). The timing
models already carry it in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - SS, late / early
     - TT, late / early
     - FF, late / early
   * - ``clk``
     - 367.2 / 318.9 ps
     - 272.9 / 237.7 ps
     - 219.1 / 191.3 ps
   * - ``apb_pclk``
     - 92.5 / 78.2 ps
     - 67.1 / 57.2 ps
     - 52.9 / 45.3 ps

The ECO changed no cell of the clock trees. The ``clk`` figures are within 0.1 ps of those of the run of commit
95a0c73, and those of ``apb_pclk`` are up to 1.5 ps later (91.0 / 76.7 ps at SS and 52.1 / 44.5 ps at FF before).

Where you need one latency figure for each clock, for example to balance your clock tree against the block, use the
clock latency as signoff defines it, the mean over the flip-flops of the point midway between the early and the late
arrival. ``scripts/clock_tree.tcl`` prints it as ``clock latency (flip-flop mean of early and late arrival)``, and
on the release 1.0 layout it gave the following, equal to signoff's ``clock_latency_ns`` at SS (Hand-off views for
release 1.1, section Clock latency):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock latency, release 1.0 layout
     - SS
     - FF
   * - ``clk``
     - 343.0 ps
     - 205.2 ps
   * - ``apb_pclk``
     - 83.8 ps
     - 48.3 ps

On the ECO database the clock tree check (release run of 6a40c7f, ``build/eco1/checks/logs/clock_tree_SS.log``)
read a ``clk`` latency of 343.1 ps at SS and 205.2 ps at FF, with skews of 34.7 and 22.7 ps.

The block's own timing in release 1.1 is summarized below (first lines of ``timing_MODE_CORNER.txt``, ECO
development run).

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Unconstrained endpoints
   * - ``func``
     - SS
     - +47.0 ps
     - +22.0 ps
     - 0
   * - ``func``
     - TT
     - +159.1 ps
     - +11.9 ps
     - 0
   * - ``func``
     - FF
     - +215.6 ps
     - +5.0 ps
     - 0
   * - ``shift``
     - SS
     - +751.5 ps
     - +22.0 ps
     - 0
   * - ``shift``
     - TT
     - +831.2 ps
     - +11.9 ps
     - 0
   * - ``shift``
     - FF
     - +872.4 ps
     - +5.0 ps
     - 0

The worst setup path in ``func`` runs from ``precoder_ready`` into the precoder data registers. The worst hold path
at TT and FF lies inside lane 6, from ``table_cosine[3]_reg`` to ``sine_magnitude[3]_reg`` of
``u_datapath.lanes[6].term_lane``, two registers behind different clock gates. At SS it is the scan hop from
``scan_in[4]`` into ``u_datapath.lanes[1]``. These are the paths of release 1.0. In ``shift`` the worst setup path
is the bounded crossing from ``held_data[9]_reg`` to ``dest_data[9]_reg`` of
``u_apb_regs.u_config_crossing.u_handshake``, and the worst hold paths are those of ``func``. Every register clock
pin receives its active edge in both modes (0 of 6,096 without it, in each report).

The ``shift`` reports of release 1.0 left 8,437 endpoints unconstrained, the registers behind the clock gates among
them, and read a hold WNS of +32.4 ps at SS and +9.0 ps at FF (see `Scan`_ for the cause). Only signoff timed those
paths in release 1.0.

In the run of commit 95a0c73, sign-off timed the same worst paths of release 1.0
(``build/signoff/cjt_reconstructor/report.json``). In ``func`` it gave setup slacks of +44.7 ps at SS, +159.5 ps at TT
and +214.9 ps at FF, and hold slacks of +19.3 ps, +11.9 ps and +5.0 ps. In ``shift`` it gave setup slacks of +751.5 ps
at SS and +872.4 ps at FF, as the reports do, and the hold slacks of ``func``. It reads the block's own SDC, which
picks the reference register of the port delays in its own session, so its slacks on port paths (the setup path from
``precoder_ready`` and the hold path from ``scan_in[4]``) differ from the reports by a few ps. In the ECO development
run, signoff's timing checks were not run on the ECO database. The ECO stage, which times as signoff does, gave +44.65
ps of ``func`` setup at SS and +5.03 ps of ``func`` hold at FF, as in release 1.0.


Flat timing in the parent
=========================

The two instances share ``clk`` and ``apb_pclk``. ``make flat-parent`` builds a parent netlist with two instances
from the hand-off views in ``VIEWS_DIR``, derives a parent SDC of each mode from the hand-off SDC, and times the
parent and the block alone at FF in OpenSTA. It fails if a path class reads below ``FLAT_HOLD_MARGIN`` (0 ps) in the
parent or if a register clock pin receives no rising edge. On the views of release 1.0 it gave the following hold
slacks (run record Flat timing of two instances, ``build/flat/logs/flat_parent_MODE.log``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Hold at FF (ps)
     - ``func`` parent
     - ``func`` block
     - Change
     - ``shift`` parent
     - ``shift`` block
     - Change
   * - Register to register
     - 5.0
     - 5.0
     - +0.0
     - 5.0
     - 5.0
     - +0.0
   * - Input port to register
     - 28.2
     - 29.1
     - -0.9
     - 30.7
     - 31.2
     - -0.5
   * - Register to output port
     - 43.8
     - 43.8
     - +0.0
     - 43.8
     - 43.8
     - +0.0
   * - Scan input (SI)
     - 8.7
     - 8.7
     - -0.0
     - 8.7
     - 8.7
     - -0.0
   * - SRAM inputs (ESTIMATE)
     - 8.3
     - 8.3
     - -0.0
     - 8.3
     - 8.3
     - -0.0
   * - Clock gate enable
     - 55.0
     - 55.0
     - +0.1
     - 55.0
     - 55.0
     - +0.1

No class reads below 0 in the parent. The block's internal hold stays at +5.0 ps, on the same path in lane 6, and
only the paths from input ports lose more than 0.1 ps. The SDC's ``BUFx4_ASAP7_75t_L`` on the shared ``clk`` port
drives the root nets of both instances in the parent, so every register is clocked about 5 to 7 ps later than in
the block alone. A path between registers gets that delay back as reconvergence credit on the common part of the
tree, and an output path compares two early arrivals, so both are unchanged. An input path compares the reference
register's early arrival with the capture register's late arrival without that credit, and pays the 5% derate
spread on the extra delay. On the worst input path in ``func`` the reference register moved by +5.7 ps and the
capture register by +6.6 ps, which is the 0.9 ps in the table.

No hold margin was therefore added to the block for flat timing. Note that a clock tree of yours above the two
``clk`` pins adds its own delay and spread in the same way, and the input paths pay for it. Release 1.1's worst input
hold at FF is 21.9 ps (``apb_pwrite``), which leaves room for that. The figures above come from the views of release
1.0. On the views of release 1.1 (release run of 6a40c7f, ``build/eco1/checks/flat/logs``) every class reads as
above except input port to register, which reads 21.3 ps in the parent against 21.9 ps alone in both modes, at
``apb_pslverr``'s register, the end of the new path from ``apb_pprot[0]``.


Power
=====

The supply pins are the M9 straps of VDD and VSS, 1.6 um wide at a 10.8 um pitch, with VDD and VSS 0.4 um apart. They
run north to south over the core and sit on the block's M8 mesh. Connect your grid to the M9 straps at their north
and south ends at least, since the block's IR drop below assumes no more. The four straps in the columns of the
keep-out (two VDD and two VSS) end 1 um below it, at y = 113.03 um, and can be fed from the south only.

The workload power at TT comes from a gate-level simulation of ``+test=workload`` on the final netlist, over one full
report in steady state (7,296 cycles, from the end of the second report to the end of the third), read into OpenSTA
with the extracted parasitics (``power_TT.txt``). Release 1.1 runs it with its own bench, which makes every write
privileged. The figures below are those of release 1.1 (ECO development run), and the power and IR drop reports
give the same figures as in the run of commit 95a0c73.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Power at TT
   * - SRAM, from the Liberty views (ESTIMATE)
     - 7.83 mW
   * - SRAM, the specification's assumed 1.5 mW for each of 8 macros (ESTIMATE)
     - 12.00 mW
   * - Clock network
     - 5.29 mW
   * - Logic, flip-flops and gates
     - 12.11 mW
   * - Leakage of the standard cells
     - 0.08 mW
   * - Total (ESTIMATE)
     - 37.31 mW

The static IR drop limit is 3% on each rail, and the drops of the block and of the SoC grid add. At the total above,
with each rail fed only at the 32 ends of its M9 straps, the block's worst drop is as follows (``ir_drop_TT.txt``, an
ESTIMATE because it includes the assumed SRAM power). Your grid must hold its drop up to the strap ends to the share
that is left.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Block's worst drop at TT
     - Left to the SoC grid
   * - VDD
     - 14.5 mV, 2.07% of 0.7 V
     - 0.93%, 6.5 mV
   * - VSS
     - 15.6 mV, 2.23% of 0.7 V
     - 0.77%, 5.4 mV

In the run of commit 95a0c73, sign-off's power check gave 38.25 mW from its own run of ``+test=workload``, and its IR
check, which holds each M9 strap at the supply along its whole length, gave a worst
drop of 0.84% (5.9 mV on VSS). Both are ESTIMATES. Size your grid from the table, which assumes only the strap ends.


Scan
====

Each instance has eight scan chains, seven on ``clk`` and one on ``apb_pclk``, so no chain crosses a clock domain and
none needs a lockup latch. Every flip-flop of the block is on a chain. The lengths are those of
``cjt_reconstructor_scan_chains.txt``, which is traced from each ``scan_in`` through SI and QN to ``scan_out`` in the
final database.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 20 14 18

   * - Chain
     - Shift clock
     - Scan in
     - Scan out
     - Flip-flops
     - ``scan_out``
   * - 0 to 5
     - ``clk``
     - ``scan_in[5:0]``
     - ``scan_out[5:0]``
     - 853 each
     - inverted
   * - 6
     - ``clk``
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 847
     - inverted
   * - 7
     - ``apb_pclk``
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 123
     - inverted

The chains and their order are those of release 1.0, since the ECO added no flip-flop. To shift, set the ports as
follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Port
     - Value while shifting
   * - ``scan_enable``
     - 1, so that every flip-flop takes its scan input
   * - ``scan_mode``
     - 1, so that the reset synchronizers are bypassed and the internal resets follow the reset ports
   * - ``rst_n``, ``apb_presetn``
     - 1
   * - ``clk``, ``apb_pclk``
     - Driven by the tester at 100 MHz (10 ns)

The ``shift`` SDC holds ``scan_mode``, ``rst_n`` and ``apb_presetn`` at these values by case analysis on the ports.
It holds ``scan_enable`` at 1 on the ``SE`` pins of the 6,088 scan flip-flops instead, which keeps every scan mux
selected. The port itself stays timed, with its 5 ns input delay, into the ``SE`` pins of the 106 clock gates. A
case analysis at the port would also hold those ``SE`` pins at 1. The kit's ICG view has a conditional clock arc
(``when : "(ENA) + (!ENA * SE)"``) beside its plain one, and once that condition is held true OpenSTA turns the plain
arc off, so the gate passes only the falling edge and the 4,490 flip-flops and the SRAMs behind the gates are left
unclocked. Release 1.0's ``shift`` SDC did this and left 8,437 endpoints unconstrained. The header of the SDC says
how ``scan_enable`` is held, and the timing reports count the register clock pins that their active edge does not
reach (0 in release 1.1).

Your parent's ``shift`` constraints meet the same trait when they hold ``scan_enable`` (or the SoC net that drives
it) at 1 by case analysis. Hold the ``SE`` pins of the scan flip-flops instead, as the block's SDC does, or time the
instance from its ``shift`` models. ``make flat-parent`` does the former for both instances (12,176 pins).

The ``shift`` SDC gives every port 5 ns outside the block at 10 ns. ASAP7's scan flip-flop has only an inverted output
(QN), so the data inverts at each stage. Every chain has an odd length and returns its input inverted at
``scan_out``. Each ``scan_out`` is driven by a ``BUFx4_ASAP7_75t_L`` port buffer of its own, like every other output
that logic drives (``cjt_reconstructor.v``). In the run of commit 95a0c73 the project's scan shift simulation passed
through all eight chains of the final netlist.

The order file starts with a comment header and a summary line for each chain, followed by one line for each
flip-flop: chain, position, parity, clock and instance name as in the netlist. Position 0 is the flip-flop that
``scan_in`` feeds. Parity 1 means that the flip-flop holds the complement of the bit that was shifted in at
``scan_in``. The flow sets the order after the clock tree is built, along the tree (Specification, section Modes),
and the file gives the order of the final database.


SRAM estimates
==============

The eight SRAM macros (six ``fakeregfile_128x64`` and two ``fakeram7_256x32``) have Liberty views at the typical
corner only. Paths through them are timed on those views at every corner with a 10% derate, in the timing models and
in the timing reports alike. Their power is the Liberty figure plus the specification's assumed 1.5 mW for each
macro. Every figure that rests on these views or on that assumption is marked ESTIMATE in the reports and in this
guide: the SRAM paths, the power and the IR drop.


Known limits
============

- Hold is thin at FF: +5.0 ps inside the block, 21.9 ps at the APB inputs and 29.1 ps at the report inputs. Timed
  flat in a parent without a clock tree of its own, the block's internal hold does not change and input hold loses
  up to 0.9 ps (`Flat timing in the parent`_, on the views of release 1.0, and 0.5 ps on those of release 1.1).
  Input hold depends on where your clock arrives against the block's mean.
- 566 drivers have no parasitics in the SPEF of release 1.1 (the first lines of each timing report), one fewer than
  in release 1.0 because ``apb_pprot[0]`` is now read. They are 482 dummy loads of the clock tree, 20 unread input
  ports and 64 basis-table read-data bits that nothing reads (bits 63 to 48 of each table), and none of them drives
  a wire.
- The power covers one report of the sustained workload. Idle, reset and scan power are not reported, and the IR
  drop is static only.
- The abstract bloats every occupied layer to the whole outline, so it hides the block's real pin access and wiring
  from your router. Only the keep-out is open.
