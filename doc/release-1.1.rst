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
1.0. ``make signoff`` builds and signs off release 1.0 and then runs ``make eco-signoff`` with the same arguments.

The release run was ``make signoff THREADS=8 RELEASE=1`` from a clean clone of commit 6a40c7f. It rebuilt release
1.0 and signed it off under the release bars (SIGNOFF PASS, 29 checks passed, ``record`` among them), passed the
project's checks on it, made the ECO, and signed off release 1.1 under the release bars: SIGNOFF PASS with all 30
checks that apply passed (antenna, rebuilt, levels and faults not applicable), ``frozen``, ``goals`` and ``record``
among them. The project's checks then passed on the ECO database. Setup slack is +44.7 ps at SS and hold slack +5.0
ps at FF, with 59,549 placed cells on release 1.0's die of 183.114 x 132.030 um and 7,296 cycles for a full report.
The ECO added 153 cells, removed 92, moved and resized none, and signoff counted 381 nets rerouted. These figures
equal those of the ECO development run at commit f9361de, which ``runs/signoff.csv`` records.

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

- The release run above, with every check of both configurations and the project's checks on both databases:
  scan shift through all eight chains, the four-state simulation (release 1.1 with its patched bench), SLVT share,
  outline, clock tree at SS and FF, clock-pin slew, throughput, the abstract's keep-out and the flat parent at FF in
  ``func`` and ``shift``.
- CI (``.ci/run``) on a clean clone of commit 6a40c7f with an empty HOME and THREADS=6, alongside the release run:
  exit 0 in 10.2 minutes, with signoff ``lock``, ``design``, ``bench`` and ``mutants`` of release 1.1 among its steps.
  Again on commit 470f7fe, after ``.ci/run`` came to install ``patch`` and ``rsync``: exit 0 in 9.9 minutes.
- The ECO development run in ``build/eco1`` at commit f9361de and its record run (``signoff --record``), which gave
  the same figures as the release run (run record Release 1.1 ECO).
- ``+test=privilege`` on the RTL of release 1.0, which failed as it must (``PSLVERR 0, expected 1``). The locked
  four-state bench on the patched RTL, which failed with 0 of 16 beats in both release orders, and the eleven locked
  bench runs on the patched RTL, of which 9 failed.
- The hand-off scripts and the clock tree and floorplan checks on the release 1.0 layout, recorded in Hand-off views
  for release 1.1, each also seen to fail on a bad input.
- ``make flat-parent`` on the views of release 1.0 and of release 1.1, at FF in ``func`` and ``shift``, recorded in
  Flat timing of two instances, and seen to fail with a 10 ps margin.
- ``make eco1-timing``, which times the 22 changed endpoints in the views of both releases.

What was not run
================

- Flat timing at SS, and flat timing with the SoC's own clock driver in place of the SDC's ``BUFx4``.
- What release 1.0 did not run remains unrun: LVS with device extraction, DRC on every window (the release run of
  release 1.1 judged 54 of 266 windows at the default draw), antenna rules, SRAM timing and power at SS and FF, and
  glitch power (Release 1.0, section What was not run).
- The ECO stage's setup repair, ``shift`` repair and second round: the ECO database did not need them.
- ``signoff --early`` on release 1.1, which places nothing of its own.

Known limits
============

- Hold to the 22 changed APB registers at FF is 21.9 ps, against 31.2 ps in release 1.0 (``make eco1-timing``),
  because the copied cones carry none of the hold buffers of the old D nets. In the flat timing check, input hold
  lost at most 0.9 ps in the parent.
- The ECO stage times ``shift`` with the committed SDC, so its ``shift`` figures leave out the registers behind the
  clock gates. Signoff and the hand-off reports time them.
- The ``[frozen]`` exceptions name the 92 removed cells of release 1.0's database as the ECO's change report gives
  them. A rebuild of release 1.0 whose cells are named otherwise fails the ``frozen`` check until the list is taken
  again from that report.
- The limits of release 1.0 that the ECO does not touch still hold: power and IR drop are estimates, one ``rtl``
  compare point rests on random cycles, and the resizer's tie cells are the largest layout addition.
