Runs
====

Every run below was made on this machine with the project's own flow and the installed ``signoff`` command. WNS
and TNS are setup at SS unless noted. A dash marks a figure that the run's last stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, 16, 14 and 12 lanes (:doc:`sizing`)
     - before e822340
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 10,408 (16 lanes)
   * - 12-lane trial placement (:doc:`placement`)
     - f60828a
     - detailed placement
     - +84.8
     - 0
     - \-
     - \-
     - \-
     - 9,884 (cells and macros)
   * - first routed database (:doc:`route`)
     - netlist before 7fd7529, scripts of ceb8bd9
     - fill
     - +63.0
     - 0
     - +0.03 at FF
     - 0
     - 0 router violations
     - 10,486 (cells and macros)
   * - synthesis with bus ports kept, through placement (:doc:`signoff-first`, second attempt)
     - working tree after 2daaa2d with the scan-port lookup fix
     - detailed placement, floorplan check, signoff --early
     - +85.4
     - 0
     - \-
     - \-
     - \-
     - 53,641 placed cells
   * - first full sign-off run (:doc:`signoff-first`)
     - 9c2a70e
     - GDS, full signoff
     - +72.5
     - 0
     - +5.1 at FF
     - 0
     - 0 router violations, 227 DRC markers
     - 10,564 (8,176 cells and 2,388 macros)
   * - second full sign-off run (:doc:`signoff-second`)
     - 11603ff
     - GDS, full signoff
     - +48.0
     - 0
     - +1.5 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 11,016 (8,629 cells and 2,388 macros)
   * - second hold repair at global route, on the netlist of e8d00f6 (:doc:`signoff-third`)
     - e8d00f6 with the change of 3396294
     - global route
     - +27.0
     - 0
     - +14.8 at FF
     - 0
     - \-
     - \-
   * - third full sign-off run (:doc:`signoff-third`)
     - e8d00f6
     - GDS, full signoff
     - +51.9
     - 0
     - -0.2 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 10,970 (8,582 cells and 2,388 macros)
   * - fourth full sign-off run (:doc:`signoff-final`)
     - 2cf78ab
     - GDS, full signoff
     - +44.2
     - 0
     - -3.3 at SS, -1.0 at FF (input ports)
     - 0
     - 0 router violations, 0 DRC markers judged
     - 10,972 (8,584 cells and 2,388 macros)
   * - fifth full sign-off run, SIGNOFF PASS (:doc:`signoff-final`)
     - 7996167
     - GDS, full signoff
     - +41.7
     - 0
     - +7.1 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 10,986 (8,598 cells and 2,388 macros)
   * - repeat full run without --record, SIGNOFF PASS with record (:doc:`signoff-final`)
     - 6980e47
     - GDS, full signoff
     - +41.7
     - 0
     - +7.1 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 10,986 (8,598 cells and 2,388 macros)

   * - rebuild of 7996167 through global route with the fixed outline (:doc:`hold-buffers`)
     - 1490d1e with the fixed outline
     - global route
     - +16.3
     - 0
     - +15.0 at FF (estimate)
     - 0
     - \-
     - 65,009 placed cells, 6,581 hold buffers
   * - chains ordered along the tree, gate balance, route hold margin 8 ps (:doc:`hold-buffers`)
     - working tree of 64cf137
     - detailed route, eco timing
     - +41.9 (extracted)
     - 0
     - +4.2 at FF
     - 0
     - 0 router violations
     - 59,476 placed cells, 1,021 hold buffers
   * - route without the input hold margin, then the ECO stage (:doc:`eco`)
     - 1490d1e with the fixed outline, INPUT_HOLD_MARGIN=0
     - eco, final
     - +44.2 (extracted)
     - 0
     - -1.05 at FF before, +6.18 after the ECO
     - 0
     - 0 router violations
     - 64,818 placed cells before, 64,862 after

   * - record run at the fixed outline, SIGNOFF FAIL on three scan-out port buffers (:doc:`signoff-closure`)
     - ad4cfac through detailed route, b509c0a from the ECO stage on
     - GDS, full signoff
     - +41.9
     - 0
     - +4.2 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 10,585 (8,197 cells and 2,388 macros)
   * - record run at the fixed outline, SIGNOFF PASS (:doc:`signoff-closure`)
     - 95a0c73
     - GDS, ECO stage, full signoff
     - +44.7
     - 0
     - +5.0 at FF (-0.4 before the ECO stage)
     - 0
     - 0 router violations, 0 DRC markers judged
     - 10,586 (8,198 cells and 2,388 macros)

   * - release run, SIGNOFF PASS under the release bars (:doc:`signoff-closure`)
     - 8c1062a
     - GDS, ECO stage, views, full signoff with --release
     - +44.7
     - 0
     - +5.0 at FF
     - 0
     - 0 router violations, 0 DRC markers judged (and 0 at four more seeds)
     - 10,586 (8,198 cells and 2,388 macros)

   * - hand-off views and checks for release 1.1 on the release 1.0 layout (:doc:`handoff-1.1`)
     - layout of 8c1062a, scripts of f9361de
     - ``shift`` SDC, timing and models, clock tree and floorplan checks
     - +751.5 (``shift``)
     - 0
     - +5.0 at FF (``shift``)
     - \-
     - \-
     - \-
   * - flat timing of two instances (:doc:`flat-parent`)
     - views of 8c1062a, checkout of 09c4530 with the scripts of f9361de
     - flat timing at FF, ``func`` and ``shift``
     - +214.9 at FF (parent)
     - 0
     - +5.0 at FF (parent)
     - \-
     - \-
     - \-
   * - ECO for release 1.1, development run (:doc:`eco1`)
     - f9361de on the database of 8c1062a
     - functional ECO, ECO stage, GDS, views, signoff ``frozen`` and logic checks
     - +44.65 (extracted)
     - 0
     - +5.03 at FF
     - \-
     - 0 router violations
     - 59,549 placed cells (59,488 before)
   * - release run of releases 1.0 and 1.1 (:doc:`eco1`, Release 1.1 note)
     - 6a40c7f, clean clone
     - ``make signoff RELEASE=1``: release 1.0 and the ECO, SIGNOFF PASS for both
     - +44.65 (1.1), +44.66 (1.0)
     - 0
     - +5.03 at FF
     - \-
     - 0 router violations, 0 DRC markers judged
     - 59,549 placed cells (1.1), 59,488 (1.0)
   * - derivative, first synthesis and placement (:doc:`d16-placement`)
     - 706d218
     - detailed placement, floorplan check, signoff --early
     - +95.7
     - 0
     - \-
     - \-
     - \-
     - 67,413 placed cells
   * - derivative, bench, coverage and mutants (:doc:`d16-function`)
     - 8b0313c
     - signoff ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - derivative, first full pass, SIGNOFF FAIL on ``electrical`` and ``record`` (:doc:`d16-first-pass`)
     - 2cb8356
     - GDS, ECO stage, views, full signoff, project checks
     - +28.0
     - 0
     - +2.4 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 70,717 placed cells
   * - derivative, second pass with the ``scan_enable`` port buffer, SIGNOFF PASS with --record (:doc:`d16-first-pass`)
     - 1e692bd
     - GDS, ECO stage, views, full signoff, project checks
     - +14.6 (-5.7 at global route)
     - 0
     - +3.1 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 70,539 placed cells
   * - clean-clone run of all three levels (:doc:`d16-first-pass`)
     - 2cb8356, clean clone
     - ``make signoff``: SIGNOFF PASS for releases 1.0 and 1.1, the derivative's first pass again
     - +44.66 (1.0, 1.1), +28.0 (derivative)
     - 0
     - +5.03, +2.4 at FF
     - \-
     - 0 router violations, 0 DRC markers judged
     - 59,488 (1.0), 59,549 (1.1), 70,717 (derivative)
   * - release run of all three levels (:doc:`d16-first-pass`)
     - 5e4180c, clean clone
     - ``make signoff RELEASE=1``: SIGNOFF PASS for releases 1.0 and 1.1 under the release bars and for the
       derivative, every project check passing, 102 minutes
     - +44.66 (1.0), +44.65 (1.1), +14.56 (derivative)
     - 0
     - +5.03, +5.03, +3.14 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 59,488 (1.0), 59,549 (1.1), 70,539 (derivative)

   * - derivative, hold repairs off ``precoder_ready``'s trunk, from the clock tree repair (:doc:`d16-release`)
     - b011107
     - GDS, ECO stage, views
     - +66.86 (+41.2 at global route)
     - 0
     - +3.32 at FF
     - 0
     - 0 router violations
     - 70,537 placed cells
   * - release 1.0's clock tree repair stage with the new stage script (:doc:`d16-release`)
     - b011107
     - ``5_2_cts_repair.odb``, identical byte for byte to the release run of 5e4180c
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - derivative, ``make d16-signoff SIGNOFF_ARGS=--record RELEASE=1`` (:doc:`d16-release`)
     - b011107
     - refused by signoff before any check: ``SIGNOFF ERROR: CI and releases compare figures with the record;
       write it in a run of your own``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - derivative, ``make d16-signoff SIGNOFF_ARGS=--record`` (:doc:`d16-release`)
     - b011107
     - full signoff, SIGNOFF PASS with ``goals`` (die area) passing and 16 figures recorded; project checks pass
     - +66.86
     - 0
     - +3.32 at FF
     - 0
     - 0 router violations, 0 DRC markers judged (56 of 280 windows)
     - 70,537 placed cells
   * - derivative, ``signoff --only drc --seed N``, N = 1 to 10 (:doc:`d16-release`)
     - b011107
     - DRC on further draws of windows
     - \-
     - \-
     - \-
     - \-
     - 0 DRC markers judged in every draw
     - \-

   * - release run of all three levels (:doc:`d16-release`)
     - 481eef1, clean clone
     - ``make signoff RELEASE=1``: SIGNOFF PASS for all three levels under the release bars, every project check
       passing, 135 minutes beside a CI run
     - +44.66 (1.0), +44.65 (1.1), +66.86 (derivative)
     - 0
     - +5.03, +5.03, +3.32 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 59,488 (1.0), 59,549 (1.1), 70,537 (derivative)
   * - CI, ``.ci/run`` on a clean clone with an empty HOME
     - 481eef1, and 18f6fee
     - exit 0 in 17.4 minutes beside the release run, and in 13.1 minutes alone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - release 1.2 trial through global route (:doc:`rel12`)
     - 68f40f3
     - global route, after power recovery; no overflow, M2 43.1% used
     - +15.6 (global-route estimate)
     - 0
     - +9.6 at FF
     - 0
     - \-
     - 55,434 placed cells, die 17,637.3
   * - release 1.2 first full pass, BUFx12 clock tree (:doc:`rel12`)
     - 68f40f3 with the filler fix of 829c710
     - signoff: 27 checks passed, ``goals`` failed on ``power_mw`` 38.226 (37.3 at most), no ``record`` row yet;
       flat parent failed on two ports sharing a tie cell
     - +43.5
     - 0
     - +6.1 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 55,502
   * - CI, ``.ci/run`` on a clean clone with an empty HOME
     - 829c710, fd806b8, 44cc416 and 5a7401d
     - exit 0 in 16 minutes, niced, beside a release 1.2 flow run, in 15.2 minutes beside an earlier release run,
       in 12.5 minutes on 44cc416 and in 16.3 minutes on 5a7401d, niced beside its release run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - release 1.2 second pass, BUFx6f clock tree without dummy loads (:doc:`rel12`)
     - 829c710
     - final and views; no ECO change needed; project power estimate 36.08 mW
     - +40.2
     - 0
     - +4.0 at FF, one SRAM pin
     - 0
     - 0 router violations
     - 54,786
   * - release 1.2 development run with the ECO hold floor (:doc:`rel12`)
     - 282390c
     - ``signoff --record``: SIGNOFF PASS, 28 checks passed; every project check passing; power 37.02 mW
     - +40.2
     - 0
     - +10.0 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 54,803, die 17,637.3
   * - release run of all four levels (:doc:`rel12`)
     - 44cc416
     - ``make signoff THREADS=8 RELEASE=1`` from a clean clone, exit 0 in 112 minutes; SIGNOFF PASS on releases 1.0
       (29 checks), 1.1 (30), the derivative (29) and release 1.2 (29, ``record`` equal to 282390c); every project
       check passing
     - +40.2
     - 0
     - +10.0 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 54,803, die 17,637.3
   * - release run of all four levels (:doc:`rel12`)
     - 5a7401d
     - ``make signoff THREADS=8 RELEASE=1`` from a clean clone, exit 0 in 133 minutes; SIGNOFF PASS on releases 1.0
       (29 checks), 1.1 (30), the derivative (29) and release 1.2 (29, ``record`` equal to 282390c, IR 2.32% at
       the strap ends); every project check passing
     - +40.2
     - 0
     - +10.0 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 54,803, die 17,637.3

   * - release 1.3 trial 3 through global route at 0.833 ns (:doc:`rel13`)
     - cc38c5d
     - global route
     - -3.1
     - -3.1
     - +6.3 at FF
     - 0
     - \-
     - 56,357 cells
   * - release 1.3 first full run, pins left to the pin placer (:doc:`rel13`)
     - 220a2af
     - sign-off: SIGNOFF PASS (28 checks); project checks abstract, clock tree and four-state fail
     - +9.3
     - 0
     - +10.0 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 56,402, die 17,637.3
   * - release 1.3 with release 1.2's pins (:doc:`rel13`)
     - dff1108
     - global route
     - -3.0
     - -5.8
     - -8.1 at FF
     - 0
     - \-
     - 55,790 cells

   * - release run of all five levels with the APB reset bound (:doc:`apb-reset`)
     - 08e838b
     - ``make signoff THREADS=8 RELEASE=1`` from a clean clone; releases 1.0, 1.1, 1.2 and the derivative as in the
       run of 5a7401d, ``record`` failing on the exception count alone (15 against 14) until that row was renewed,
       then SIGNOFF PASS under the release bars on the same databases (29 checks on releases 1.0 and 1.2 and the derivative, 30 on release 1.1); every project check
       passing; release 1.3 stopped at its ECO stage on 20 max-slew violations at FF (one net); make's exit status 2 after 21,655 s
     - +44.7 (release 1.0)
     - 0
     - +5.0 at FF (release 1.0)
     - 0
     - 0 router violations, 0 DRC markers judged
     - 59,488 (release 1.0)
   * - release 1.3 from the release run's detailed route, ECO stage splitting the slow net (:doc:`rel13`,
       :doc:`apb-reset`)
     - 4ce55b5 on the detailed-route database of 08e838b
     - sign-off: SIGNOFF PASS (28 checks, ``--record``), then under the release bars (29, ``record`` 18 of 18); every
       project check passing, abstract and clock tree (45.5 ps at SS, 27.1 ps at FF) among them
     - +13.2
     - 0
     - +10.2 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 55,805, die 17,637.3
   * - release run of release 1.3 (:doc:`rel13`)
     - ca34890
     - ``make rel13-signoff RELEASE=1`` from a clean clone, exit 0 in 8,795 s; final DEF equal to 4ce55b5's run;
       SIGNOFF PASS under the release bars (29 checks, ``record`` 18 of 18); every project check passing
     - +13.2
     - 0
     - +10.2 at FF
     - 0
     - 0 router violations, 0 DRC markers judged
     - 55,805, die 17,637.3
   * - CI, ``.ci/run`` on a clean clone with an empty HOME
     - 4ce55b5 and 42f9b9c
     - exit 0 in 1,466 s beside release 1.3's ECO stage and sign-off, and in 1,421 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

.. toctree::
   :hidden:

   sizing
   placement
   mutant-read
   mutants
   route
   signoff-first
   signoff-second
   signoff-third
   signoff-final
   hold-buffers
   eco
   signoff-closure
   handoff-1.1
   flat-parent
   eco1
   d16-placement
   d16-function
   d16-first-pass
   d16-release
   rel12
   rel13
   apb-reset
