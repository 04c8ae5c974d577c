Release 1.3: the 1.2 GHz speed grade
====================================

This record takes release 1.2 to release 1.3: the same design and abstract closed with ``clk`` at 0.833 ns in
``func`` (specification, section Release 1.3). Every figure names the run that made it. Release 1.2's figures come
from its databases of the release run of commit 5a7401d (``make signoff THREADS=8 RELEASE=1`` from a clean clone),
which the development build holds.

Baseline
--------

``make rel13-baseline`` (``scripts/speed_baseline.tcl``, commit 2145604 and later) times release 1.2's databases at
0.833 ns at SS: the synthesis netlist with ideal clocks and no wires, the placed database with the placement's wire
estimate and ideal clocks, the final database with its extracted parasitics and built tree, and the final database
again with SLVT on every logic cell that has an SLVT twin (47,616 cells; flip-flops, clock gates, ties and the tree
keep their flavour). The logs are ``build/rel13/baseline/*.log``. A cell counts as on a failing path when the worst
setup slack through its output is negative; the clock network (935 cells on the final database) is left out, since
its pins carry the clock paths' slack.

.. list-table::
   :header-rows: 1

   * - Figure at 0.833 ns, SS
     - Synthesis
     - Placed
     - Final
     - Final, all logic SLVT
   * - Setup WNS, TNS
     - -42.7, -157.3 ps
     - -143.9, -8,922 ps
     - -126.8, -35,418 ps
     - -51.4, -2,019 ps
   * - Failing endpoints
     - 9
     - 223
     - 614
     - 50
   * - Endpoints below -100 ps, -50 ps, -25 ps
     - 0, 0, 2
     - 6, 56, 152
     - 96, 347, 472
     - 0, 4, 44
   * - Cells on failing paths
     - 348 (0.6%)
     - 1,485 (2.8%)
     - 5,334 (9.7%)
     - 105 (0.2%)

Failing endpoints of the final database by unit and kind (count, worst slack, worst path):

.. code-block:: text

   (port) | to output precoder_valid              1    -58.5  precoder_valid <- u_core_reset.u_sync.q_reg/QN
   u_basis_builder | register to register        15    -98.3  quotient[0][11] <- step_remainder[0][0]
   u_datapath.lanes | register to register      171   -123.5  lanes[5].term_i[16] <- lanes[5].product_i_sum[1]
   u_datapath.power_accumulator | reg to reg     56   -126.8  square[30] <- carry_q[12]
   u_datapath.tree | register to register        43   -118.6  port_q[15] <- carry_q[3]
   u_normalizer | from input precoder_ready      62   -122.6  precoder_data[29] <- precoder_ready
   u_normalizer | register to register           56   -107.8  rsqrt.product[37] <- rsqrt.partial_carry[8]
   u_report_queue | from input report_first       1    -52.0  ready_register <- report_first
   u_sequencer | register to register            24   -105.8  issue_subband_last <- trp[0]
   u_unpacker | register to register            185   -120.3  u_parser.beams[31] <- u_parser.state[0]

The same at the final database with all logic SLVT, every endpoint below +60 ps:

.. code-block:: text

   (port) | to output precoder_valid              1     29.1
   u_basis_builder | register to register         2     33.6  quotient[0][11] <- step_remainder[0][0]
   u_datapath.power_accumulator | reg to reg     12     21.1  square[30] <- carry_q[12]
   u_normalizer | from input precoder_ready      62    -51.4  precoder_data[2] <- precoder_ready
   u_normalizer | register to register            3     41.8  rsqrt.product[37] <- rsqrt.partial_carry[8]
   u_unpacker | register to register             31      0.7  u_parser.beams[20] <- u_parser.state[0]

Worst path of the final database, arrival against required time (``final.log``, OpenSTA's full report, times in ps):
the power accumulator's square, 20 cells after the launching flip-flop (``MAJx2``, ``XNOR2x1``, ``OR5x1``,
``AND4x1``, ``OA221x2``, ``AO221x1`` and the like, 21 to 59 ps each).

.. code-block:: text

   launch clock at carry_q[12]/CLK                  319.9
   clock-to-output (QN)                              85.6    405.5
   20 cells of logic and wire                       796.3   1201.8  data arrival
   capture clock at square[30]/CLK           833 + 280.6   1113.6
   uncertainty, reconvergence pessimism      -30.0, +24.8   1108.3
   setup                                            -33.3   1075.0  data required
   slack                                                    -126.8

The path has 683 ps between the launching flip-flop's clock-to-output and the capturing flip-flop's setup, with the
clocks and uncertainty taken, about the 680 ps that the specification gives. The lanes' worst path (-123.5 ps) is a
ripple of 15 ``MAJx2`` cells, eight of them RVT from release 1.2's power recovery.

Logic depth of the worst paths on the final database (cells after the launching flip-flop or port): squares 20, lane
term 17, parser 16, tree 19, normalizer product 20, basis builder 21; ``precoder_ready`` 7 cells to the output stage,
``report_first`` 9 cells to the ready register, the ``precoder_valid`` mask 6 cells from the reset synchronizer.

Port interfaces at 0.833 ns (worst path of each, from the mean clock edge):

.. list-table::
   :header-rows: 1

   * - Interface
     - Synthesis
     - Placed
     - Final
     - Final, all SLVT
     - Cause at the final database
   * - Report inputs
     - +196.2
     - +137.8
     - -52.0
     - +74.0
     - ``report_first`` through 9 cells of framing logic to ``ready_register``
   * - ``report_ready``
     - +271.8
     - +166.6
     - +106.1
     - +194.7
     - The ready register masked by the core reset, 3 cells
   * - Precoder outputs
     - +124.0
     - -31.6
     - -58.5
     - +29.1
     - ``precoder_valid`` is ``output_valid & !core_rst``: the reset synchronizer's output crosses the die
   * - ``precoder_ready``
     - +130.0
     - -35.8
     - -122.6
     - -51.4
     - Fanout to the 64-bit output register's enable and the skid logic, 7 cells
   * - Scan inputs 0 to 6, func
     - no scan yet
     - +216.1
     - +41.9
     - +87.3
     - Static in ``func``; 500 ps budgets
   * - Scan outputs 0 to 6, func
     - no scan yet
     - +48.7
     - +20.9
     - +65.9
     - As above
   * - Scan input and output 7 (APB budget)
     - no scan yet
     - +4,905.5, +4,847.0
     - +4,803.2, +4,819.4
     - +4,853.2, +4,842.8
     - 5 ns budgets

RTL decision
------------

One decision for cones and ports together, from the final database with all logic SLVT:

- The cones that close with more than 30 ps to spare with SLVT on their cells (lanes, tree, sequencer, basis builder
  at +33.6 ps, normalizer product at +41.8 ps) stay as they are: the flow may give SLVT to their cells.
- The squares keep +21.1 ps and the parser's field enables +0.7 ps with SLVT on every logic cell. The flow gives SLVT
  to a share of a cone only, and the specification keeps 2 points of the 32% for the ECO stage, so both are cut:
  ``rel13/1_power_accumulator.patch`` (squares over three cycles, accumulate in cycle 14) and
  ``rel13/2_report_parser.patch`` (a readiness comparison for each field width, beside the state decode).
- ``precoder_ready`` misses by 51.4 ps with SLVT on every cell, so it is fixed at its cause:
  ``rel13/3_precoder_port.patch`` makes it the select of one multiplexer ahead of each output-stage register, and
  takes ``precoder_valid`` straight from a register whose reset mask comes a cycle ahead from a third stage of the
  core reset synchronizer.
- The report inputs and the ``precoder_valid`` mask close with SLVT on their cones, but the specification asks for
  registers or a few gates at the pins, so ``rel13/4_report_framing.patch`` precomputes the framing registers' next
  values for the eight values of the three framing inputs, and the precoder patch above registers the valid.

Each patch header quotes the report line that calls for it. ``report_ready`` (+106.1 ps) is left as it is.

Function of the patched sources
-------------------------------

``signoff run signoff/cjt_reconstructor_rel13.toml --only lock,design,bench,coverage,mutants`` on the patched sources
(commit def0828's patches; log ``/var/cache`` scratch folder, not kept):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 94 s
           note: survivor 26 (all): cjt_unpacker.sv:73: 'core_rst || parse_valid || parser_active' stuck at 1,
           in the logic of u_unpacker.u_gate.enable
   figures: bench_lanes=12 bench_report_cycles=7296

The locked benches pass unchanged with release 1.1's patch, and the workload figure stays at 7,296 cycles a report.
The one survivor of the default draw is release 1.1's, the unpacker's clock-gate enable, which changes no output. The
latency moved by one cycle: ``a_port_latency`` (bound 17 to ``power_valid``) held in every run, and the new
``a_precoder_valid`` (the registered valid equals ``output_valid & !core_rst``) held in every run.

Mutants of the changed modules. The default draw and four more seeds (``--seed 1`` to ``4``, ``--only mutants``) drew
17, 15, 17, 17 and 23 mutants in the seven changed files (``cjt_power_accumulator``, ``cjt_report_parser``,
``cjt_normalizer``, ``cjt_reset_sync``, ``cjt_reconstructor``, ``cjt_apb_regs``, ``cjt_report_queue``). Every draw
passed both bars. In the changed files, 78 were caught, 3 were proved to change no output, and 8 survived:

- seed 2: ``cjt_report_parser.sv`` ``window_count >= 7'd7`` stuck at 1 in ``ready_7`` (a new line): the window holds
  fewer than 7 bits with no refill pending only past the last word of a report, which the benches never reach with
  a field pending. The same mutant of release 1.2's single comparison would survive the same way. Also
  ``drop_slot`` stuck at 1 in the report queue's ``release_slot`` and ``access`` stuck at 1 in ``cjt_apb_regs``
  (unchanged lines).
- seed 3: the reset value of ``precoder_last`` inverted (a line that the patch rewrote, with release 1.2's value):
  ``precoder_last`` is then 1 while ``precoder_valid`` is 0 during a reset, and no bench judges ``precoder_last``
  outside a valid beat. Also ``partial_i_sum[5]`` stuck at 0 in the normalizer's product (unchanged) and
  ``store_write_enable`` stuck at 0 in the parser's ``active`` (unchanged).
- seed 4: the condition of ``older_slot``'s reset inverted in the report queue and ``apb_rst`` stuck at 1 in the APB
  read data (unchanged lines).

No test was added for them: the locked benches cannot change, and a project bench counts for the mutant check only
outside a release. They are listed as weaknesses in the README.

``rtl`` and ``equiv`` prove the netlist against the patched RTL in the full sign-off run below.

Trial to global route
---------------------

Each trial ran ``make rel13-global-route`` (8 threads) on release 1.2's floorplan, whose outline, pins and macro
places the level keeps. Synthesis and placement were the same in all three (commit def0828's sources and settings;
later trials restarted from the tree stage).

Placement. The synthesized netlist meets 0.833 ns with ideal clocks after the resize stage's repair, with no SLVT
cell: +4.8 ps at SS (``build/rel13/trial/placed.log``, ``scripts/speed_baseline.tcl STAGE=placed``), the worst
endpoint being ``precoder_ready`` to ``precoder_valid_reg``. The power accumulator's worst endpoint stands at +58.3
ps and no register path is below +58 ps. The floorplan check passes: die 156.276 x 112.860 um (17,637.3
um\ :sup:`2`), 60.69% utilization at floorplan. ``doc/images/rel13_placed.png`` is the placed picture.

.. image:: ../doc/images/rel13_placed.png
   :width: 600

Port slacks at SS by stage (worst path of each interface; placed: ideal clocks, placement wires; tree: placement
wires at the platform's clock RC; global route: the stage's guides):

.. list-table::
   :header-rows: 1

   * - Interface
     - Placed
     - After tree repair
     - Global route
   * - Report inputs
     - +118.9
     - +73.8
     - +97.5
   * - ``report_ready``
     - +174.3
     - +160.4
     - +177.6
   * - Precoder outputs
     - +53.7
     - +50.4
     - +71.1
   * - ``precoder_ready``
     - +4.8
     - +12.1
     - +83.8
   * - Scan inputs 0 to 6
     - +212.5
     - +27.5
     - +27.8
   * - Scan outputs 0 to 6
     - +56.9
     - +3.0
     - +35.2

Trial 1 (commit def0828). After the tree the repair reached +1.7 ps at SS with one SLVT cell, and hold stayed at
-21.7 ps at FF on ``report_data`` to ``word_data``: the held port buffer output was the whole path, so the repair had
nowhere to put a delay. Clock gate balance left the gated groups from -5.9 to +36.4 ps around the ungated registers
(release 1.2: -5.6 to +20.6 ps). At global route, before repair, the worst path ran from a late lane term group
(clock at 431 ps) to an early reduction-tree register (339 ps), -30.6 ps; after the repair setup stood at -12.5 ps,
again with one SLVT cell. Global route had no overflow (M2 44.7%, M3 33.2% used, 351,430 um of wire).

Why no SLVT. On trial 1's tree database, routed globally in a scratch session and repaired to a 10 ps margin at SS:

.. list-table::
   :header-rows: 1

   * - Order of the repair
     - After the first pass
     - After the second pass
     - Cells swapped to SLVT
   * - SLVT allowed from the start, one pass
     - +10.1 ps
     -
     - 26
   * - SLVT barred, then allowed (the flow of releases 1.0 to 1.2)
     - 0.0 ps
     - 0.0 ps
     - 0
   * - Every flavour allowed, no Vt swap, then Vt swaps
     - -2.7 ps
     - +10.0 ps
     - 21

From -17.6 ps before repair. The resizer keeps the cells that it may use from its first repair in a session, so a
first pass with SLVT barred leaves SLVT out of the second. Release 1.3 uses the third order (``slvt_repair_by_swap``).
Releases 1.0 to 1.2 and the derivative keep theirs; their SLVT share of 0% comes from it.

Trial 2 (the third order, branch hold on single-load port buffers, and late gates moved one tree buffer up). Moving
52 late gates up widened the gated groups to +55.6 ps, and ``scripts/clock_tree.tcl`` on the tree database with
placement wires read a clk skew of 92.6 ps at SS and 72.2 ps at FF, port registers from -30.8 to +53.2 ps around the
mean (release 1.2's tree database, same method: 57.8 ps at SS). The gate move was dropped. Setup reached +10.4 ps at
global route with 7 SLVT cells; hold -16.3 ps at FF on ``report_last`` to ``word_last``, a load of a held net with
several loads, which the ECO stage's buffer ahead of the pin answers.

Trial 3 (commit cc38c5d: the gate move dropped, late gates may step to ICGx4). The gated groups ended from -5.9 to
+37.3 ps; 179 upsizing steps (123 in trial 1) did not move the late groups, whose delay sits in the two buffer levels below each
gate. Skew on the tree database with placement wires: 64.8 ps at SS and 45.5 ps at FF, port registers from -25.0 to
+26.3 ps. The tree builder's ``-balance_levels`` is obsolete in the installed OpenROAD (CTS-0132) and was not used.
After the tree: +11.9 ps at SS with 3 SLVT cells. At global route: no overflow (M2 44.7%, M3 33.3%), setup +10.1 ps
after power recovery and -3.1 ps at SS after the second hold repair (one endpoint), hold +6.3 ps at FF, 92 SLVT cells
(0.16%) and 7,148 RVT (12.7%). Routing demand in the logic region (``make rel13-congestion``): M2 39.7% on average and
67.8% in the worst 5.7 um tile, M3 34.6% and 67.8%. With no overflow and timing within 5% of the period, ports
included, detailed routing started from this database.

Grid at placement
-----------------

``make rel13-placed-ir`` on the placed database of commit def0828: the workload run at 0.833 ns on the placed netlist,
the project's IR estimate fed at the 27 M9 strap ends of each rail. 35.82 mW at TT (no clock tree yet: 0.58 mW of
clock power), VDD 14.5 mV (2.07%), VSS 15.3 mV (2.19%). The worst node of each rail lies at the northern subband
buffer (133.9, 66.5 um); in the east strip the worst node reads 13.8 mV on VDD at (140.6, 52.7) um and 13.6 mV on VSS
at (152.3, 63.2) um. Both rails are within the 2.7% bound, so no M8 strap was added. On the first routed database
(``5_4_detail_route.odb``) ``signoff run --only power,ir`` with its own ``--out`` (a configuration copy that points
``files.odb`` there, not committed) gave 42.073 mW but no IR figure: "the current of place2571, input2900, input2889
and 4745 more cannot be counted, since their supply pins are on no supply net" (the final stage connects the cells
that the repairs added). The full sign-off run below judged it on the final database: 2.64%.

First full run (commit 220a2af)
-------------------------------

``make rel13-signoff SIGNOFF_ARGS=--record`` from the global-route database of trial 3. It took four starts:

- 4f02ea1 and earlier: the ECO stage stopped. ``report_first`` and ``report_last`` to ``word_first_reg`` and
  ``word_last_reg`` sit on port buffer outputs that the hold repair leaves alone, and read +0.7 ps in func and
  -14.0 ps in shift at FF; the stage's mend of short pins worked only below 0, and both rounds repaired ``func``.
  The mend now works below the level's hold floor (``eco_hold_floor``, 0 for the levels other than release 1.2 and
  1.3, whose final hold is +10 ps, so they mend as before).
- e7b4d95: one buffer took func to +10.0 ps but shift only to -2.3 ps, and the second round, for ``shift``, placed
  hold buffers beside the west pins whose routing left two M2 shorts (``_043531_``/``_043532_`` at (17.63, 61.24)
  um, ``clknet_leaf_29_clk_regs``/``net5298`` at (5.39, 64.75) um). Routing the named nets again (now a step of the
  stage) left the same two shorts.
- 220a2af: two buffers ahead of each short pin (``eco_mend_depth``). One round: func SS setup from +0.71 to +9.33 ps,
  func FF hold from +0.66 to +10.01 ps, shift FF hold from -14.00 to +5.53 ps, 45 cells added, 90 nets routed again,
  no router violation.

Detailed routing took 1,156 s and left no violation. The final stage reports +9.3 ps of setup at SS and +10.0 ps of
hold at FF. Signoff (``build/signoff/cjt_reconstructor_rel13/report.json``, kept as
``build/rel13/trial/full1/signoff_report.json``):

.. code-block:: text

   SIGNOFF PASS cjt_reconstructor_rel13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lanes=12 bench_report_cycles=7296 synth_cells=56129 die_area_um2=17637 core_area_um2=16493
     cell_area_um2=7688.9 wire_length_um=2.6419e+05 power_mw=42.073 period_ns=0.833 setup_slack_ns=0.009327
     hold_slack_ns=0.010008 timed_endpoints=25660 exceptions=14 excepted_endpoints=160 max_delays_ns=11.833
     report_cycle_margin=904

``--record`` wrote the 16 figures to ``runs/signoff.csv`` (committed in 82b986b). The project checks on the same
layout (``build/rel13/trial/full1/checks_logs``): scan shift, SLVT share (0.16%), outline (release 1.2's entry),
throughput, keep-out abstract and flat parent (+7.9 ps at FF in func and shift) pass, clock slew has nothing to judge
(no clock-path slew limit in the SDC), and three fail:

- abstract: ``make rel13-abstract`` found 218 of the 276 lines of release 1.2's abstract changed, every APB, scan,
  report and precoder pin at another position. The level sourced release 1.2's settings but left the pins to the pin
  placer, which placed them by the new netlist. Since then ``fixed_pins_file`` places every signal pin at release
  1.2's position and fails on any pin that lands elsewhere; the floorplan stage now reports "246 pins placed where
  rel13/abstract_rel12.txt has them". The layout was built again from the floorplan (sections Pins fixed below).
- clock tree: clk skew 73.7 ps at SS (late insertion delay 335.8 to 409.5 ps) against the target of 50 ps; 157 port
  registers from -32.9 to +34.2 ps around the mean. The check stops at SS, so FF was not judged. Signoff's ``clocks``
  passes (clock skew 66.8 ps, port skew 31.4 ps), but the project's target is missed.
- four-state: Icarus rejected ``next.busy[start_slot] = 1'b1`` in the framing patch (a variable index into a
  member of a struct). 82b986b writes the busy value through a local vector; Yosys then gives a netlist identical byte
  for byte to the run's ``1_synth.v`` (a synthesis of the fixed sources in a scratch folder, compared with
  ``cmp``), and ``scripts/four_state.py`` passes on the fixed sources (FOUR-STATE PASS, 23.4 s). ``signoff run --only
  lock,design,bench,coverage,mutants`` on the fixed sources passes as before (16 runs, one survivor, the unpacker's
  clock-gate enable).

Port budgets at SS, TT and FF from the run's hand-off views (``views/reports/port_budgets_*.txt``; worst port of
each interface, ps; offset is the port register's clock arrival from the mean):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS
     - Hold SS
     - Hold FF
     - Offset SS
   * - Report inputs
     - +48.5
     - +42.3
     - +20.5
     - 30.6
   * - ``report_ready``
     - +141.7
     - +130.7
     - +52.8
     - 32.9
   * - Precoder outputs
     - +88.3
     - +93.5
     - +36.5
     - 32.9
   * - ``precoder_ready``
     - +15.5
     - +48.9
     - +26.6
     - 32.9
   * - Scan inputs 0 to 6
     - +37.0
     - +65.2
     - +23.5
     - 34.2
   * - Scan outputs 0 to 6
     - +25.9
     - +141.0
     - +65.0
     - 29.0
   * - APB inputs, outputs
     - +4,217.2, +4,608.6
     - +78.1, +106.6
     - +33.0, +49.4
     - 1.5

Hold at FF by class (``scripts/hold_classes.tcl``, MODE=func, on the run's final database): input ports +20.2 ps
(``report_valid`` to the ready register), output ports +36.8 ps, SRAM inputs +10.2 ps, scan inputs +10.0 ps, clock
gate enables +25.9 ps, register to register +10.0 ps. The script now classes clock-gate enables, which it had no class
for, and reports a port endpoint, on which it stopped.

Pins fixed: placement and global route (commit dff1108)
--------------------------------------------------------

``make rel13-place`` and ``make rel13-global-route`` again from the scan database (synthesis and scan unchanged: the
netlist of the fixed sources is identical). The floorplan and global placement stages each reported "246 pins placed
where rel13/abstract_rel12.txt has them".

- Placed, ideal clocks (``build/rel13/trial/placed_fixed_pins.log``): +3.1 ps at SS, 2 SLVT cells; ports: report
  inputs +118.9, ``report_ready`` +159.3, precoder outputs +51.7, ``precoder_ready`` +3.1, scan inputs and outputs 0
  to 6 +207.8 and +85.7 ps.
- After the tree: gated groups from -3.7 to +30.3 ps around the ungated registers (first run: -5.9 to +37.3 ps);
  setup +1.2 ps without Vt swaps and +17.5 ps after them, hold -12.7 ps at FF. ``scripts/clock_tree.tcl`` on the tree
  database with placement wires: clk skew 49.2 ps at SS and 35.1 ps at FF (first run, same method: 64.8 and 45.5
  ps), port registers from -24.4 to +20.3 ps at SS. With the pins where release 1.2 had them, the port registers sit
  closer to the tree's mean.
- Global route: no overflow (M2 44.5%, M3 33.0% used); setup +12.4 ps at SS after the repair without any Vt swap,
  hold -13.4 ps at FF before power recovery; after recovery (6,640 RVT cells, 11.9%) and the second hold repair -3.0
  ps of setup at SS (TNS -5.8 ps) and -8.1 ps of hold at FF on the trunks that the ECO stage mends, with 39 SLVT
  cells (0.07%). By the rule of this record (no overflow, timing within 5% of the period) detailed routing may start
  from it.

That run stopped at global route; the next section routes the same layout.

Pins fixed: routing, ECO and sign-off (release run of 08e838b, ECO stage of 4ce55b5)
-------------------------------------------------------------------------------------

The release run of 08e838b (``make signoff THREADS=8 RELEASE=1`` from a clean clone) built release 1.3 with the
pins fixed and the APB reset bound of c64d8ac (run record APB reset bound to the core's synchronizer). Its global
route repeated that of dff1108 exactly (55,790 cells, no overflow, -3.0 ps of setup at SS, -8.1 ps of hold at FF).
Detailed routing took 4,973 s and left no violation and no antenna violation. The ECO stage then stopped the flow:

- Before the ECO: func setup +13.17 ps at SS, hold -10.23 ps at FF (2 endpoints), shift hold -9.18 ps at FF, and 20
  max-slew violations at FF in both modes, up to 327.45 ps against 320 ps.
- All 20 are loads of ``net2548``, which the placement buffer ``place2554`` (``BUFx10``, fed by
  ``u_datapath.lanes[1].term_lane.residue[4]_reg``) drives into 91 gate inputs over 84.4 fF. The slew is 13.7 ps at
  the buffer's pin and grows along the routed wire: 61 of the loads read more than 240 ps, and the worst, in the
  cluster 8 to 15 um north of the buffer, 327.5 ps at FF. At SS the same loads read up to 311.6 ps, under the limit.
- ``repair_design`` in the stage's repair session reported "Found 1 slew violations" and one net repaired, with no
  cell added or resized: it judges its buffering on estimated wires, which put the net within the limit. The second
  round changed nothing, and the stage failed on the slew.

Commit 4ce55b5 adds a step to the ECO stage's repair, after ``repair_design``: each net that still breaks the slew
limit on the extracted wires keeps its near loads, and the loads above three quarters of the limit move to a copy of
the driver placed at their centroid. ``make rel13-signoff SIGNOFF_ARGS=--record`` then ran from the release run's
detailed-route database in the development build (the stages up to detailed routing were unchanged, so make started
at the ECO stage):

- Round 1 of the ECO, ``func``: ``eco_slew_04383`` (``BUFx10``) at (93.5, 105.6) um takes 61 of ``net2548``'s loads;
  10 hold buffers and 3 mend buffers (``eco_mend_depth`` 2) as in the release run; 15 cells added, 73 reconnected,
  28 nets routed again, no router violation, 914 s.
- After round 1: func setup +13.20 ps at SS, hold +10.16 ps at FF; shift hold +11.58 ps at FF; no slew,
  capacitance or fanout violation at either corner. The worst slew at FF is now 289.1 ps (``_053894_/A``, another
  net).
- The other levels' repair sessions in the release run of 08e838b reported no slew violation (no RSZ-0034), and
  ``report_check_types -max_slew`` on release 1.0's and release 1.2's detailed-route databases, loaded as the repair
  session loads them, lists none, so the step changes nothing there. The derivative and release 1.1 had no repair
  round.

Sign-off (``build/signoff/cjt_reconstructor_rel13/report.json``):

.. code-block:: text

   SIGNOFF PASS cjt_reconstructor_rel13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_lanes=12 bench_report_cycles=7296 synth_cells=56129 die_area_um2=17637 core_area_um2=16493
     cell_area_um2=7645.8 wire_length_um=2.6182e+05 power_mw=41.994 period_ns=0.833 setup_slack_ns=0.013202
     hold_slack_ns=0.010164 timed_endpoints=25660 exceptions=15 excepted_endpoints=160 max_delays_ns=11.833
     report_cycle_margin=904

``--record`` wrote the 16 figures to ``runs/signoff.csv`` in place of those of 220a2af. ``signoff run
signoff/cjt_reconstructor_rel13.toml --release --out build/signoff/rel13-release`` on the same database then gave
SIGNOFF PASS with 29 checks passed, ``lock``, ``goals`` and ``record`` (18 of 18) among them.

Every project check passed on the layout (``build/rel13/checks/logs``, ``make rel13-checks``): scan shift (7 chains),
four-state, SLVT share (0.07%: 39 SLVT, 6,650 RVT of 55,805 cells), outline, clock tree, throughput (7,296 cycles,
margin 904), keep-out abstract, flat parent (+9.2 ps at FF in func and shift), the abstract (``ABSTRACT PASS``: 276
lines equal to release 1.2's), and the SLVT bound failed below the share as it must. The clock slew check has nothing
to judge (no clock-path slew limit in the SDC).

- Clock tree (``scripts/clock_tree.tcl``): clk skew 45.5 ps at SS (late insertion delay 313.2 to 358.6 ps) and
  27.1 ps at FF, against 50 and 30 ps; 157 port registers from -17.2 to +26.2 ps around the mean at SS. The first
  full run, with the pins moved, read 73.7 ps at SS.
- Signoff ``clocks``: clock skew 42.9 ps, latency 310.7 ps, port skew 23.9 ps at SS.
- IR drop, fed at the 27 strap ends: 2.61% on VDD and 2.66% (18.6 mV) on VSS.
- APB reset bound: ``make reset-path-rel13`` on the final database gives the path to the core's first stage +741.7
  ps against 833 ps at SS (+9,908.7 ps under the SDC of c151cd2), and to the APB first stage +9,908.9 ps against
  10 ns.

Port budgets from the hand-off views (``build/rel13/views/reports/port_budgets_*.txt``; worst port of each
interface, ps; offset is the largest distance of a port register's clock arrival from the mean at SS):

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS
     - Hold SS
     - Hold FF
     - Offset SS
   * - Report inputs
     - +35.0
     - +44.4
     - +10.5
     - 17.2
   * - ``report_ready``
     - +148.7
     - +156.0
     - +73.0
     - 11.7
   * - Precoder outputs
     - +82.0
     - +115.7
     - +56.3
     - 11.5
   * - ``precoder_ready``
     - +13.5
     - +52.9
     - +23.6
     - 11.5
   * - Scan inputs
     - +38.1
     - +78.9
     - +30.7
     - 26.2
   * - Scan outputs
     - +45.7
     - +112.2
     - +49.8
     - 13.7
   * - APB inputs, outputs
     - +4,242.7, +4,580.3
     - +73.6, +100.3
     - +30.2, +45.4
     - 3.8

Not run on this layout: ``scripts/cell_kinds.tcl``, ``scripts/hold_buffers.tcl`` and ``scripts/hold_classes.tcl``,
and DRC draws beyond signoff's own (39 of 192 windows).

Release run (commit ca34890)
----------------------------

``make rel13-signoff RELEASE=1`` from a clean clone of commit ca34890, with the locked files beside it, built
release 1.3 from its sources alone on the machine and exited 0 in 8,795 s (log of the run; stage times in
``build/rel13/flow/logs/runtime.txt`` of the clone: synthesis 269 s, global placement 509 s, global route 1,725 s,
detailed routing 1,907 s, ECO stage 1,153 s, views 1,009 s with the workload simulation).

- The synthesis and scan netlists, the placed DEF and the tree-repair database equal those of the release run of
  08e838b byte for byte; the global-route guides and the DEF written from the global-route database are equal too
  (the two ``.odb`` files differ in bytes that the DEF does not carry). The ECO stage's timing before its round
  equals that run's report to the line.
- The ECO round was that of 4ce55b5's run (15 cells added, 73 reconnected, 28 nets routed again, no router
  violation, 790 s), and the final DEF and the layout picture equal that run's byte for byte. The LEF differs only in
  the commit named in its header, and the abstract check passes on it.
- ``signoff run signoff/cjt_reconstructor_rel13.toml --release``: SIGNOFF PASS, 29 checks passed, ``lock``,
  ``goals`` and ``record`` (18 of 18 against the rows of 4ce55b5's run) among them, with the same figures line.
- Every project check passed; the clock tree, SLVT share, reset path, abstract and throughput logs equal those of
  4ce55b5's run but for paths and commit names, and the flat parent reads +9.2 ps at FF in func and shift.
- The release run covers release 1.3 alone. No release run of all five levels from one clean clone has been made
  since 08e838b.

Before and after
----------------

Release 1.2 from its release run of 5a7401d; release 1.3 from the first full run of 220a2af (pins moved) and from
the sign-off of the layout with release 1.2's pins (release run of 08e838b to detailed routing, ECO stage of 4ce55b5;
the release run of ca34890 repeated it). All from signoff's ``report.json`` unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3, 220a2af
     - Release 1.3, pins fixed
   * - Clock period
     - 1.000 ns
     - 0.833 ns
     - 0.833 ns
   * - Setup at SS, hold at FF
     - +40.2 ps, +10.0 ps
     - +9.3 ps, +10.0 ps
     - +13.2 ps, +10.2 ps
   * - Placed cells, cell area
     - 54,803, 7,523.3 um\ :sup:`2`
     - 56,402, 7,688.9 um\ :sup:`2`
     - 55,805, 7,645.8 um\ :sup:`2`
   * - Wire length
     - 257,511 um
     - 264,190 um
     - 261,819 um
   * - Vt mix (SLVT, RVT)
     - 2 cells, 12.6%
     - 92 cells (0.16%), 7,190 (12.7%)
     - 39 cells (0.07%), 6,650 (11.9%)
   * - Flow's timing repair buffers (``final_cells.txt``)
     - see runs/rel12
     - 3,736
     - 3,141
   * - Power, clock, sequential, combinational, leakage
     - 37.02, 4.20, 6.18, 6.60, 1.09 mW
     - 42.07, 5.12, 7.51, 8.06, 1.09 mW
     - 41.99, 5.09, 7.51, 8.01, 1.09 mW
   * - IR drop at the strap ends
     - 2.32% (16.3 mV)
     - 2.64% (18.5 mV)
     - 2.66% (18.6 mV)
   * - Clock skew, latency, port skew (signoff)
     - 28.6, 303.8, 13.5 ps
     - 66.8, 349.8, 31.4 ps
     - 42.9, 310.7, 23.9 ps
   * - Utilization
     - 60.6%
     - 61.6%
     - 61.4%

Endpoints by slack band: release 1.2's at 0.833 ns are in section Baseline; release 1.3 has no failing endpoint in
either run. Cells by kind and hold buffers by class were not counted for either release 1.3 layout
(``scripts/cell_kinds.tcl`` and ``scripts/hold_buffers.tcl`` not run).
