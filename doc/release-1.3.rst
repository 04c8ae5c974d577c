===========
Release 1.3
===========

Release 1.3 of ``cjt_reconstructor`` is the 1.2 GHz speed grade: release 1.2's design closed with ``clk`` at 0.833 ns
in ``func``, in release 1.2's abstract (Specification, section Release 1.3). It is **not released**. This note says
what exists, what was run and what was not.

What exists
===========

- The sources: release 1.1's with the four patches in ``rel13/`` (``make rel13-src``), which pass the locked benches,
  coverage and the mutant bars (run record Release 1.3, section Function of the patched sources, and the sign-off run
  below).
- The level's settings ``rel13/settings.tcl``, make rules ``rel13/level.mk`` and sign-off configuration
  ``signoff/cjt_reconstructor_rel13.toml`` with the locked ``signoff/cjt_reconstructor_rel13.limits.toml``.
- A development run of commit 220a2af to GDS and views in ``build/rel13``. ``signoff run
  signoff/cjt_reconstructor_rel13.toml --record`` gave SIGNOFF PASS with 28 checks passed: setup +9.3 ps at SS,
  hold +10.0 ps at FF, 42.07 mW on the workload at TT, 2.64% IR drop fed at the strap ends, SLVT 0.16%, die
  17,637.3 um\ :sup:`2`, 7,296 cycles a report. Its figures are in ``runs/signoff.csv``.

Why it is not released
======================

On that layout three of the project's checks failed. The abstract check found the pins moved, since the pin placer
had placed them by the new netlist; the pins are now fixed to release 1.2's positions, and the layout with them has
been built through global route only. The clock tree check read a clk skew of 73.7 ps at SS against 50 ps. The
four-state check could not compile one line of the framing patch; that is fixed with an identical netlist. No release
run (``make signoff THREADS=8 RELEASE=1`` from a clean clone) has been made, ``signoff/pending`` lists the open items,
and no view of release 1.3 is to be handed over yet.

Views and make targets
======================

When the layout is built again, ``make rel13`` writes the views to ``build/rel13/views`` with the file names of
release 1.2 (Release 1.2, section Delivered views), ``make rel13-signoff`` signs them off and runs the project's
checks, and ``make rel13-abstract`` compares the LEF with release 1.2's. The hand-off SDC of ``func`` carries ``clk``
at 833 ps, and the Liberty models are written from it. ``make signoff`` builds release 1.3 beside the other levels at
8 threads.

What was not run
================

- No release run, no DRC draws beyond signoff's own, no flat-parent check at SS, no FF clock-tree check (the check
  stops at SS), and no cell-kind or hold-buffer counts on a release 1.3 layout.
- The figures of the run of 220a2af describe a layout whose pins are not release 1.2's; the integration notes do not
  quote them for a SoC.
