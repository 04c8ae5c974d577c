===============================
cjt_reconstructor16 release 1.0
===============================

Release 1.0 of ``cjt_reconstructor16`` is the first release of the 16-lane derivative. It is the block of release
1.1 of ``cjt_reconstructor`` built with 16 term lanes, so no port takes a second pass through the lanes and a full
report fits in 6,400 cycles. Its ports, modes, clocks, resets, registers and privileged writes are those of release 1.1, and its ID
register reads 0x434A5410 (Specification, section Derivative with 16 lanes). It is a hard block of its own, with its
own outline, settings, sign-off configuration, locked limits and views, and every view carries the name
``cjt_reconstructor16``.

The derivative is built by ``make d16``, which patches its sources into ``build/cjt_reconstructor16/src`` and runs
the flow to the final database, GDS and views at 6 threads. ``make d16-signoff`` runs ``signoff`` with
``signoff/cjt_reconstructor16.toml`` and then the project's checks. ``make signoff THREADS=8 RELEASE=1`` runs
``make d16-signoff`` beside release 1.0, still at 6 threads, at which the derivative's runs repeat exactly, and
applies signoff's release bars to it as to releases 1.0 and 1.1.

The release run was ``make signoff THREADS=8 RELEASE=1`` from a clean clone of commit 481eef1. It built the
derivative from its sources to GDS and views and signed it off under the release bars: SIGNOFF PASS with 29 checks
passed (frozen, antenna, rebuilt, levels and faults not applicable), ``goals`` and ``record`` among them. The run
took 135 minutes and exited 0, with releases 1.0 and 1.1 also signed off under the release bars. The project's checks then passed on the derivative. The figures below come from that run and equal
those of the development run, ``make d16`` and ``make d16-signoff SIGNOFF_ARGS=--record`` in the development tree
at commit b011107, which ``runs/signoff.csv`` records.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Figure
     - Limit or goal
     - Release run
   * - Setup slack at SS, ``func`` (TT, FF)
     - at least 0
     - +66.9 ps (+172.7, +218.1 ps)
   * - Hold slack at FF, ``func`` and ``shift`` (SS, TT)
     - at least 0
     - +3.3 ps (+29.2, +15.9 ps)
   * - Placed cells (synthesized)
     - at most 102,000
     - 70,537 (64,725)
   * - Die
     - area at most 27,144 um\ :sup:`2`
     - 194.076 x 139.860 um (27,143.5 um\ :sup:`2`)
   * - Lanes, cycles per full report
     - exactly 16, at most 6,400
     - 16, 5,014
   * - ``clk`` skew at SS and FF (clock tree check)
     - 50 ps, 30 ps
     - 30.8 ps, 21.5 ps
   * - Workload power at TT (ESTIMATE)
     - none set
     - 41.1 mW
   * - Static IR drop, supply along each M9 strap (ESTIMATE)
     - 3% per rail
     - 0.95% (6.6 mV on VSS)
   * - Static IR drop, supply at the strap ends only (ESTIMATE)
     - 3% per rail, the SoC grid's drop included
     - 2.59% (18.1 mV on VSS)
   * - DRC windows judged, markers outside the stock rules
     - no marker
     - 56 of 280, 0
   * - SLVT share
     - at most 32%
     - 0%

The ``clk`` skew comes from the clock tree check (``build/cjt_reconstructor16/checks/logs/clock_tree_SS.log`` and
``clock_tree_FF.log``), and the IR drop at the strap ends from ``reports/ir_drop_TT.txt`` of the views. Every other
figure is signoff's (``report.json``).

Delivered views
===============

Every view is built by make from a clean checkout, and the files below lie in ``build/cjt_reconstructor16/views``
unless a path is given.

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - View
     - File
     - Make target
   * - Layout
     - ``cjt_reconstructor16.gds``
     - ``make d16``
   * - Abstract, keep-out open on M1 to M7
     - ``cjt_reconstructor16.lef``
     - ``make d16``, checked by ``make d16-checks``
   * - Timing models of ``func`` at SS, TT and FF
     - ``cjt_reconstructor16_{SS,TT,FF}.lib``
     - ``make d16``
   * - Timing models of ``shift`` at SS and FF
     - ``cjt_reconstructor16_shift_{SS,FF}.lib``
     - ``make d16``
   * - Gate-level netlist, scan chains stitched
     - ``cjt_reconstructor16.v``
     - ``make d16``
   * - Parasitics
     - ``cjt_reconstructor16_{SS,TT,FF}.spef``
     - ``make d16``
   * - Constraints of each mode
     - ``cjt_reconstructor16_{func,shift}.sdc``
     - ``make d16``
   * - Scan chain order and lengths
     - ``cjt_reconstructor16_scan_chains.txt``
     - ``make d16``
   * - Timing reports per mode and corner, port budgets
     - ``reports/timing_*.txt``, ``reports/port_budgets_*.txt``
     - ``make d16``
   * - Workload power at TT and static IR drop (estimates)
     - ``reports/power_TT.txt``, ``reports/ir_drop_TT.txt``
     - ``make d16``
   * - Flow's final timing and ECO stage report
     - ``build/cjt_reconstructor16/flow/reports/final_timing_{SS,FF}.txt``, ``eco.txt``
     - ``make d16``
   * - Sign-off report
     - ``build/signoff/cjt_reconstructor16/report.json``
     - ``make d16-signoff RELEASE=1``
   * - Project check logs
     - ``build/cjt_reconstructor16/checks/logs/``, ``checks/flat/logs/``
     - ``make d16-signoff``

The sign-off log is ``build/cjt_reconstructor16/signoff/run.log``, and in a whole ``make signoff`` the derivative's
make output goes to ``build/cjt_reconstructor16/make_signoff.log``. The Integration notes, section The 16-lane
derivative, give the figures that you need to place, connect and time an instance.

How the views are made
======================

``make d16`` runs the views rules of release 1.x with the derivative's settings, on
``build/cjt_reconstructor16/flow/6_final.odb``. Each OpenROAD or OpenSTA session loads only what its view needs.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - View
     - Script
     - Session
   * - GDS
     - ``flow/stream_gds.py``
     - KLayout streams the final DEF with the kit's cell GDS. The SRAMs stay black boxes
   * - Netlist, SPEF
     - ``flow/final.tcl``
     - Written and extracted (OpenRCX) by the final stage. The three SPEF files are one extraction
   * - SDC
     - ``flow/views_sdc.tcl``
     - One OpenROAD session for each mode with all three corners loaded, because the port delays' reference
       register is chosen over all of them
   * - Timing models, abstract
     - ``flow/views.tcl``
     - One OpenROAD session for each mode and corner with only that corner loaded, because a fast model written
       beside the slow corner takes the slow clock-to-output. Port drivers are left out, and each model is read back
       and checked for the arcs of all 16 scan ports in ``shift``. The ``func`` session at SS also writes the LEF
       and cuts the keep-out out of its obstructions
   * - Scan chain order
     - ``flow/views_scan.tcl``
     - Traced in the final database from each ``scan_in`` through SI and QN to ``scan_out``
   * - Timing reports, port budgets
     - ``flow/views_timing.tcl``
     - One OpenSTA session for each mode and corner on the hand-off netlist, SPEF and SDC. It fails on an SDC
       warning or a register clock pin without its active edge
   * - Power, IR drop
     - ``flow/power_activity.py``, ``flow/views_power.tcl``
     - Verilator runs ``+test=workload`` on the final netlist for the activity of one report in steady state
       (5,014 ns). OpenROAD reads it at TT, adds 1.5 mW for each SRAM and solves each rail in PDNSim, fed at the 34
       ends of its M9 straps

In the development run every model read back (327 arc sets in ``func``, 325 in ``shift``), both SDCs read without
a warning, no register clock pin lacked its active edge, and the activity covered all 238,582 pins
(``build/cjt_reconstructor16/flow/logs/views_*.log``).

What was run
============

- The release run above, with every check of ``signoff/cjt_reconstructor16.toml`` under the release bars and the
  project's checks on the derivative: scan shift through all eight chains of the final netlist, the four-state
  simulation in both reset orders, SLVT share, outline, clock tree at SS and FF, clock-pin slew, throughput, the
  abstract's keep-out and the flat parent at FF in ``func`` and ``shift``.
- The development run in ``build/cjt_reconstructor16`` at commit b011107, which repeated the flow from the clock tree
  repair on the placement and clock tree of the second pass and gave SIGNOFF PASS with 28 checks passed (``record``
  was not compared, since ``--record`` wrote the figures). Every project check passed (run record Derivative:
  margins at their cause and the first release).
- ``scripts/hold_classes.tcl`` on the final database at FF in both modes, recorded in the same run record.
- The ``drc`` check at ten further draws of windows on the layout of the development run, whose GDS geometry equals
  the release run's (``signoff run signoff/cjt_reconstructor16.toml --only drc --seed N``, N = 1 to 10, each with
  its own ``--out``). Each draw judged 56 windows with the deck's 258 rules and found no marker outside the stock
  rules. ``scripts/drc_windows.py`` places each drawn window on the die: the default draw and the ten further ones
  judged 188 of the 280 windows, and 92 were never judged. These lie along the north row of basis tables, over the
  east column of subband buffers, in the keep-out, and along the west and south edges, where the draw's weighting
  by wire count rarely picks a window.

What was not run
================

- LVS with device extraction. The kit has no LVS deck, so signoff traces the GDS's metal and vias to the cell pins,
  and the SRAMs, which have no layout, are taken as their LEF pins.
- DRC on every window. The 92 windows that no draw picked were not run through the deck.
- Antenna rules, which the kit does not have.
- SRAM timing and power at SS and FF. The SRAM views are typical only, so every figure through an SRAM is an
  estimate (10% derate on timing, the specification's 1.5 mW per macro on power).
- Glitch power, since the activity comes from a run without cell delays. Idle, reset and scan power, and dynamic IR
  drop.
- Flat timing at SS, and flat timing with the SoC's own clock driver in place of the SDC's ``BUFx4``.
- The ECO stage's setup repair, ``shift`` repair and second round. The ECO stage found nothing to repair in either
  mode and left the routed database unchanged (``eco.txt``).

Known limits
============

- Hold at FF is +3.3 ps, into the write enable of basis table 2 (``u_basis_builder.g_table[2]``). The path rests
  on the typical-only SRAM view and its 50 ps hold time (ESTIMATE). Between registers the worst hold at FF is
  +7.0 ps.
- ``precoder_ready`` has 13.1 ps of hold at FF, against 37.7 ps in release 1.1, because the hold repairs leave its
  trunk free of hold buffers to keep its setup paths short. Timed flat in a parent it reads 12.3 ps.
- Chain 6 has 954 flip-flops, an even number, so its ``scan_out`` is not inverted. Every other chain inverts.
- One ``rtl`` compare point (``u_unpacker.u_parser.too_many``) rests on 20,000 random cycles, not a proof.
- One mutant survivor, the unpacker's clock-gate enable held at 1, changes no output.
- Coverage leaves out 4 of 799 points in the sequencer. They belong to the second pass, which no port takes with 16
  lanes.
