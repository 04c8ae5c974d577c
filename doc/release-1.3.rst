===========
Release 1.3
===========

Release 1.3 of ``cjt_reconstructor`` is the 1.2 GHz speed grade: release 1.2's design closed with ``clk`` at 0.833 ns
in ``func``, in release 1.2's abstract (Specification, section Release 1.3). Its release run, ``make rel13-signoff
RELEASE=1`` from a clean clone of commit ca34890, built it from its sources and signed it off under the release bars.
This note says what exists, what was run and what was not.

What exists
===========

- The sources: release 1.1's with the four patches in ``rel13/`` (``make rel13-src``), which pass the locked benches,
  coverage and the mutant bars (run record Release 1.3, section Function of the patched sources, and the sign-off run
  below).
- The level's settings ``rel13/settings.tcl``, make rules ``rel13/level.mk`` and sign-off configuration
  ``signoff/cjt_reconstructor_rel13.toml`` with the locked ``signoff/cjt_reconstructor_rel13.limits.toml``.
- The layout with release 1.2's pins, its GDS and its views in ``build/rel13``. The release run of commit 08e838b
  (``make signoff THREADS=8 RELEASE=1`` from a clean clone) built it through detailed routing and stopped at the ECO
  stage; ``make rel13-signoff SIGNOFF_ARGS=--record`` at commit 4ce55b5 ran the mended ECO stage, the final stage,
  the GDS, the views, the sign-off and the project checks on that run's detailed-route database and recorded its
  figures (run record Release 1.3, section Pins fixed: routing, ECO and sign-off).
- The release run of ca34890 (``make rel13-signoff RELEASE=1`` from a clean clone, the locked files beside it) built
  the same layout from the sources in 8,795 s: the netlists and the placed and global-route DEFs equal those of the
  release run of 08e838b, and the final DEF those of the run of 4ce55b5 (run record Release 1.3, section Release
  run).
- ``signoff run signoff/cjt_reconstructor_rel13.toml --record`` gave SIGNOFF PASS with 28 checks passed, and in the
  release run ``--release`` SIGNOFF PASS with 29, ``lock``, ``goals`` and ``record`` (18 of 18) among them:
  setup +13.2 ps at SS, hold +10.2 ps at FF, 41.99 mW on the workload at TT, 2.66% IR drop fed at the strap ends,
  SLVT 0.07%, die 17,637.3 um\ :sup:`2`, 7,296 cycles a report. Its figures are in ``runs/signoff.csv``.
- Every project check passed on that layout: the abstract equals release 1.2's, the clk skew is 45.5 ps at SS and
  27.1 ps at FF, and the flat parent of two instances holds +9.2 ps at FF in ``func`` and ``shift``.

Open items
==========

None: ``signoff/pending`` does not exist. The release run of 08e838b had stopped release 1.3 at its ECO stage, on 20
max-slew violations at FF on one placement buffer's net, which the ECO stage of 4ce55b5 repairs.

Views and make targets
======================

``make rel13`` writes the views to ``build/rel13/views`` with the file names of release 1.2 (Release 1.2, section
Delivered views), ``make rel13-signoff`` signs them off and runs the project's checks, and ``make rel13-abstract``
compares the LEF with release 1.2's. The hand-off SDC of ``func`` carries ``clk`` at 833 ps, and the Liberty models
are written from it, one corner a session. ``make signoff`` builds release 1.3 beside the other levels at 8 threads.

What was not run
================

- No release run of all five levels from one clean clone since 08e838b (release 1.3's was run alone), no DRC draws
  beyond signoff's own (39 of 192 windows), no flat-parent check at SS, and no cell-kind, hold-buffer or hold-class
  counts on the layout with release 1.2's pins.
- Nothing was measured on silicon.
