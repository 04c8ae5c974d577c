Derivative: bench, coverage and mutants
=======================================

``signoff run signoff/cjt_reconstructor16.toml --only lock,design,bench,coverage,mutants`` ran on the derivative's
sources with the bench patch of commit 8b0313c (``make d16-function`` runs the same check)::

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 61 s
   PASS  coverage     5 of 5 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 144 s
   figures: bench_lanes=16 bench_report_cycles=5014
   SIGNOFF PARTIAL cjt_reconstructor16 (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (12 lanes)
     - Derivative (16 lanes)
   * - ``FIGURE lanes``
     - 12
     - 16
   * - ``FIGURE report_cycles`` (limit)
     - 7,296 (8,200)
     - 5,014 (6,400)
   * - Lines, branches covered
     - 99.6%, 98.2%
     - 99.6%, 98.1%
   * - Mutants caught, all and control
     - 96.7%, 100%
     - 96.7% (29 of 30), 100% (20 of 20)

Precoder stall at the buffer hand-over
--------------------------------------

With 16 lanes the hand-over of a subband buffer sets the pace of every subband, so the derivative's bench patch
adds to ``+test=long_stall`` one short drop of ``precoder_ready`` (4 to 24 cycles) in each subband, on top of the
run's long holds. A port read leaves the normalizer as a beat 7 cycles later, so the last 16 read cycles of a readout
are 7 to 22 cycles before its last beat. The bench counts the beats of each subband from the report's
configuration, places the drop in that window (22 cycles before the last beat in the first subband, stepping down to
8 in the fifteenth), prints each drop and fails when no drop fell into the window. From the run's log::

   long_stall: precoder_ready low for 13 cycles from 22 cycles before the last beat of subband 0 of segment 0, 15 before its last read
   long_stall: precoder_ready low for 22 cycles from 15 cycles before the last beat of subband 2 of segment 1, 8 before its last read
   long_stall: precoder_ready low for 23 cycles from 8 cycles before the last beat of subband 4 of segment 2, 1 before its last read
   long_stall: 15 drops of precoder_ready in the last 16 read cycles of a readout
   BENCH PASS

In a scratch copy that probed the design, 13 of the 15 drops held the buffer's reads for 1 to 20 cycles, mostly
while the sequencer waited for that buffer's release. Every beat matched the model. With the window moved 32 cycles
earlier in a scratch copy, the run failed as it should::

   long_stall: 0 drops of precoder_ready in the last 16 read cycles of a readout
   ERROR: long_stall at 11558 ns (cycle 11558): no drop of precoder_ready in the last 16 read cycles of a readout
   BENCH FAIL

Coverage and mutants
--------------------

Signoff leaves out the lines that ``NUM_LANES`` = 16 switches off, except the two second-pass branches of the
sequencer, which test a loader signal and not the parameter. They are excluded in the configuration with that
reason, which removes 4 of 799 points. Coverage passed without the exclusion too.

One mutant survives, number 26: ``rtl/cjt_unpacker.sv:73``, the unpacker's clock-gate enable stuck at 1. It is the
survivor that release 1.0 and 1.1 also have (see Mutants). Every register behind the gate has its own enable or is
at its idle value when the gate closes, except the loader's read address, which reaches the report queue only while
its read enable is 0 and its clock is gated. A scratch bench that hashed every output in every cycle of every run
gave the same hash with and without the mutant, and a different hash for a caught mutant. The mutant check's own
proof ended "not equivalent" from its all-zero start, which the idle address explains. So the survivor rests on
simulation and reasoning, not on a proof, and stays listed.

Releases 1.0 and 1.1 passed ``lock``, ``design`` and ``bench`` in the same session with the new make rules (12
lanes, 7,296 cycles).
