=================
Integration notes
=================

The SoC carries two instances of ``cjt_reconstructor``, one for each cell group. Both are the same hard block. Each
has a report stream from a UCI decoder, a precoder stream to a weight loader, an APB window and an interrupt, and
separate resets and scan chains. The instances share no logic, and the ID register reads the same in
both, so software tells them apart by address.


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
       as fast, because the core must see an APB reset before the APB domain does.
   * - ``rst_n``
     - Active-low core reset, which may be asserted asynchronously. Hold it low with ``clk`` running for at least
       its minimum length.
   * - ``apb_presetn``
     - Active-low APB reset, which may be asserted asynchronously. Hold it low with ``apb_pclk`` and ``clk`` running
       for at least its minimum length, since the core also takes it through its own synchronizer.
   * - ``scan_enable``, ``scan_mode``
     - Tie both to 0 in functional use. The tester sets both to 1 for scan shift.

The minimum reset lengths (8 ``clk`` and 4 ``apb_pclk`` cycles) and what each reset does alone are given in the
Interface description, section Resets. At power-up, assert both resets with both clocks running. Later you can reset
either domain alone while the other keeps working. Because the resets are synchronous inside the block, a reset has no
effect while its clock is stopped.


Stream partners
===============

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 14 44

   * - Interface
     - Edge
     - Outside budget
     - Modeled load
     - Partner
   * - Report input
     - west
     - 400 ps
     - 4 fF
     - UCI decoder, adjacent to the block
   * - Precoder output
     - east
     - 500 ps
     - 8 fF
     - Weight loader, across the die
   * - APB
     - south
     - 5 ns
     - 4 fF
     - APB interconnect

The budget is the part of the clock period left to the partner and the SoC wiring, and each input is modeled as
driven by ``BUFx4_ASAP7_75t_L``. Both streams follow the valid and ready rules of the Interface description, section
Streams.

The UCI decoder must mark each report with ``report_first`` on its first word and ``report_last`` on its last. It
must be able to wait for a long time with a word presented, because ``report_ready`` stays low for a first word while
both queues hold reports, while the enable is cleared and after a reset until the configuration has arrived. Words that
are discarded, or that belong to a report received while the enable is cleared, are taken at half rate.

The weight loader receives 16 beats for each (subband, layer, TRP), with ``precoder_last`` on the final beat of each
report. At a core reset of the block, ``precoder_valid`` can fall while a beat is presented, and the report in
progress ends without ``precoder_last``. A beat presented when the reset begins can still be taken at its first
edge. The weight loader should treat a core reset of the block as the end of that
report.

Each instance has a 4 KB APB window (``apb_paddr[11:0]``). ``apb_pprot`` is ignored. ``apb_irq`` is a registered
active-high level, and the interrupt controller should take it as level sensitive.


Scan
====

Each instance has eight chains, seven on ``clk`` (``scan_in[6:0]``) and one on ``apb_pclk`` (``scan_in[7]``), shifted
at 100 MHz with both clocks driven by the tester. The data inverts at each stage, because ASAP7's scan flip-flop has
only an inverted output. In ``scan_mode`` the reset synchronizers are bypassed, so the tester controls the internal
resets from ``rst_n`` and ``apb_presetn``. The chains hold 6,088 flip-flops (final netlist of commit 7996167).

=========  ==============  ==============
Chain      Clock           Flip-flops
=========  ==============  ==============
0 to 5     ``clk``         853 each
6          ``clk``         847
7          ``apb_pclk``    123
=========  ==============  ==============

The lengths are those of the final netlist of commit 7996167 (scan shift simulation in its ``make signoff``) and can
change by a few flip-flops when the netlist changes.


Placement and power
===================

The die is 183.114 x 132.030 um, a core of 178.794 x 127.710 um with a margin of 2.16 um on each side, as built by
the full run of commit 7996167 (RTL freeze was declared at eefa57b). The pins of each edge are listed in the
Specification, section Pins. An 18 x 18 um keep-out at the northeast corner is left for the die's process and thermal
monitor, with no cells, pins or M1 to M7 routing of the block; a VDD strap on M8 crosses it. The LEF of that run does
not leave it open: ``write_abstract_lef -bloat_occupied_layers`` obstructs M1 to M9 over the whole block, keep-out
included. A parent that wires the monitor into the keep-out needs an abstract with the keep-out cut out of the M1 to
M7 obstructions, which the flow does not build yet.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so no SoC signal may be routed across it. Place
an instance in R0, MX, MY or R180, which keep the layer directions. Mirroring moves the pin edges and the keep-out
with it, so choose the orientation that puts the report pins toward the UCI decoder and the precoder pins toward the
weight loader.

Feed VDD and VSS at both ends of each M9 strap, on the north and south edges. The M9 straps are 1.6 um wide at a 10.8
um pitch. The three straps in the columns of the keep-out end 1 um below it and can be fed from the south only. The
block's static IR drop limit is 3% on each rail, measured from those strap ends. The drop in the SoC grid adds to it,
so the SoC must hold its share of the total to the rest of the budget. The SRAM power figures behind the block's IR
drop are estimates (see the Specification, section Power grid).


Hand-off views
==============

The Makefile builds the following views from the final run.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - View
     - Contents
     - Status
   * - GDS
     - Final layout
     - built by ``make signoff`` (``build/views/``)
   * - LEF
     - Abstract with the outline, pins, obstructions and the keep-out
     - built; obstructs the keep-out too (see Placement and power)
   * - Liberty
     - Timing model of the block at the slow, typical and fast corners, with the SRAM-based figures marked as
       estimates
     - built at SS and FF, each in a session of its own; no typical view yet
   * - Netlist
     - Final gate-level Verilog, with the scan chains stitched
     - built
   * - SPEF
     - Parasitics extracted from the final layout
     - built, at SS and FF
   * - SDC
     - Constraints for the ``func`` mode, as the flow wrote them; ``shift`` is in ``constraints/``
     - built

The timing and power reports come with the signoff run, and the figures that rest on the typical-only SRAM views are
marked there as estimates.
