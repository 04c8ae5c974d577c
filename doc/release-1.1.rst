===========
Release 1.1
===========

Release 1.1 of ``cjt_reconstructor`` refuses unprivileged APB writes and is otherwise the block of release 1.0
(commit 8c1062a). A write with ``apb_pprot[0]`` = 0 ends with ``apb_pslverr`` = 1 and has no effect (Interface
description, section Registers). The change is made as an ECO on the final database of release 1.0, so the ports,
pins, outline, clock tree and scan chains are those of release 1.0 (Specification, section Release 1.1). The release
also brings ``shift`` timing models and a ``shift`` SDC that clocks the registers behind the clock gates, a clock
tree check that measures the clock latency as signoff does, and a flat timing check of two instances.

Release 1.1 is built by ``make eco1`` and signed off by ``make eco-signoff THREADS=8 RELEASE=1``, which runs
``signoff`` with ``signoff/cjt_reconstructor_eco1.toml`` under the release bars and then the project's checks on the
ECO database, with the patched RTL and benches. On a clean checkout make first builds the final database of release
1.0. ``make signoff`` still builds and signs off release 1.0 alone. The figures of this note come from the ECO
development run in ``build/eco1`` at commit f9361de.

Delivered views
===============

Every view is built by make from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - View
     - File
     - Make target
   * - Layout
     - ``build/eco1/views/cjt_reconstructor.gds``
     - ``make eco1``
   * - Abstract, keep-out open on M1 to M7
     - ``build/eco1/views/cjt_reconstructor.lef``
     - ``make eco1``, checked by ``make eco-signoff``
   * - Timing models of ``func`` at SS, TT and FF
     - ``build/eco1/views/cjt_reconstructor_{SS,TT,FF}.lib``
     - ``make eco1``
   * - Timing models of ``shift`` at SS and FF
     - ``build/eco1/views/cjt_reconstructor_shift_{SS,FF}.lib``
     - ``make eco1``
   * - Gate-level netlist, scan chains stitched
     - ``build/eco1/views/cjt_reconstructor.v``
     - ``make eco1``
   * - Parasitics
     - ``build/eco1/views/cjt_reconstructor_{SS,TT,FF}.spef``
     - ``make eco1``
   * - Constraints of each mode
     - ``build/eco1/views/cjt_reconstructor_{func,shift}.sdc``
     - ``make eco1``
   * - Scan chain order
     - ``build/eco1/views/cjt_reconstructor_scan_chains.txt``
     - ``make eco1``
   * - Timing reports per mode and corner, port budgets
     - ``build/eco1/views/reports/timing_*.txt``, ``port_budgets_*.txt``
     - ``make eco1``
   * - Workload power at TT and static IR drop (estimates)
     - ``build/eco1/views/reports/power_TT.txt``, ``ir_drop_TT.txt``
     - ``make eco1``
   * - ECO change report and ECO stage report
     - ``build/eco1/flow/reports/functional_eco.txt``, ``eco.txt``
     - ``make eco1``
   * - Sign-off report
     - ``build/signoff/cjt_reconstructor_eco1/report.json``
     - ``make eco-signoff RELEASE=1``
   * - Project check logs
     - ``build/eco1/checks/logs/``
     - ``make eco-signoff``

The Integration notes describe how to use each view and what differs from release 1.0. The sign-off log is
``build/eco1/signoff/run.log``.

Changes from release 1.0
========================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Where
     - Record
   * - Unprivileged writes refused
     - ``eco/privileged_writes_rtl.patch``, applied to a copy of ``rtl/`` by ``make eco1-src``
     - Specification, section Release 1.1
   * - ``+test=privilege``, privileged writes in the other benches
     - ``eco/privileged_writes_tb.patch``, applied to a copy of ``tb/``
     - Design review, rows E3 and E4
   * - Functional ECO on release 1.0's database
     - ``eco/eco1.tcl``, ``eco/eco1_cones.py``, ``eco/eco1.mk``
     - Specification, section Release 1.1
   * - Sign-off configuration with ``[frozen]`` and ECO goals
     - ``signoff/cjt_reconstructor_eco1.toml``, ``eco/design.json``
     - Design review, row E1
   * - ``scan_enable`` held on the scan flip-flops' ``SE`` pins in the hand-off ``shift`` SDC, unclocked register
       pins counted in the timing reports
     - ``flow/views_sdc.tcl``, ``flow/views_timing.tcl``
     - Hand-off views for release 1.1
   * - ``shift`` timing models
     - ``flow/views.tcl``, ``Makefile``
     - Hand-off views for release 1.1
   * - Clock latency measured on the extracted wires, as signoff measures it
     - ``scripts/clock_tree.tcl``
     - Hand-off views for release 1.1
   * - Fixed outline items of the floorplan check
     - ``flow/check_floorplan.tcl``
     - Hand-off views for release 1.1
   * - Flat timing of two instances
     - ``scripts/flat_parent.py``, ``scripts/flat_parent.tcl``, ``make flat-parent``
     - Flat timing of two instances

The view scripts, the clock tree check and the floorplan check changed in place, so a rebuild of release 1.0 from
this checkout also gets them.

What was run
============

- The ECO development run in ``build/eco1`` at commit f9361de: ``make eco1``, which synthesized the patched RTL,
  ran the functional ECO on release 1.0's final database (153 cells added, 92 removed, 0 moved, 0 resized, 287 nets
  routed, 0 router violations), the ECO stage (nothing to repair, ``func`` setup +44.65 ps at SS and hold +5.03 ps at
  FF), the final stage, GDS and every view. Placed cells went from 59,488 to 59,549.
- In the same run, signoff with the ECO configuration: ``frozen``, which failed with the 92 removed cells before they
  were listed and passed with them, and ``equiv``, ``rtl``, ``structure``, ``crossings`` and ``gatesim``, which
  passed. The bench passed all twelve runs on the patched RTL, and the mutant check caught 96.7% of the mutants (29
  of 30, the survivor being equivalent) and 100% of the control mutants.
- ``+test=privilege`` on the RTL of release 1.0, which failed as it must (``PSLVERR 0, expected 1``). The locked
  four-state bench on the patched RTL, which failed with 0 of 16 beats in both release orders, and the eleven locked
  bench runs on the patched RTL, of which 9 failed.
- The hand-off scripts and the clock tree and floorplan checks on the release 1.0 layout, recorded in Hand-off views
  for release 1.1, each also seen to fail on a bad input.
- ``make flat-parent`` on the views of release 1.0, at FF in ``func`` and ``shift``, recorded in Flat timing of two
  instances, and seen to fail with a 10 ps margin.

What was not run
================

- In the ECO development run, signoff's layout, timing, electrical, power, IR drop, DRC, LVS and goal checks on the
  ECO database, and the project's checks on it (scan shift, four-state, SLVT share, outline, clock tree, clock slew,
  throughput, abstract and flat parent). ``make eco-signoff RELEASE=1`` runs all of them.
- The flat timing check on the views of release 1.1, and flat timing at SS.
- What release 1.0 did not run remains unrun: LVS with device extraction, DRC on every window, antenna rules, SRAM
  timing and power at SS and FF, and glitch power (Release 1.0, section What was not run).
- The ECO stage's setup repair, ``shift`` repair and second round: the ECO database did not need them either.

Known limits
============

- Hold at the APB inputs at FF is 21.9 ps, against 31.2 ps in release 1.0, because the copied cones carry no hold
  buffers. In the flat timing check on the views of release 1.0, input hold lost at most 0.9 ps in the parent.
- The ECO stage times ``shift`` with the committed SDC, so its ``shift`` figures leave out the registers behind the
  clock gates. Signoff and the hand-off reports time them.
- The ``[frozen]`` exceptions name the 92 removed cells of release 1.0's database as the ECO's change report gives
  them. A rebuild of release 1.0 whose cells are named otherwise fails the ``frozen`` check until the list is taken
  again from that report.
- The limits of release 1.0 that the ECO does not touch still hold: power and IR drop are estimates, one ``rtl``
  compare point rests on random cycles, and the resizer's tie cells are the largest layout addition.
