APB reset bound to the core's synchronizer
==========================================

``apb_presetn`` reaches two reset synchronizers: ``u_apb_reset`` on ``apb_pclk`` and the core's own copy,
``u_apb_regs.u_core_apb_reset`` on ``clk``. The Interface description (sections APB reset alone and Reset during a
configuration transfer) promises that the core drops its configuration word within 4 ``clk`` cycles of the fall and
accepts no first word after the fifth ``clk`` edge, which holds only while the wire from the pin to the core's first
stage takes at most one ``clk`` period. Up to commit c151cd2 the func SDC bounded ``apb_presetn`` to every
``*first_stage*/D`` at 10 ns. That set holds the core's first stage as well, and an exception from a port takes
priority over the crossing bound, so sign-off would have accepted up to 10 ns of wire to a ``clk`` flip-flop.

Commit c64d8ac gives the path to ``u_apb_regs.u_core_apb_reset.u_sync.first_stage_reg/D`` its own
``set_max_delay $core_period -ignore_clock_latency``, as ``rst_n`` has, keeps 10 ns only for
``u_apb_reset.u_sync.first_stage_reg/D`` and keeps the hold false path to both. The SDC stops with an error unless
each of the two pins is found exactly once. Every level reads this SDC: release 1.0, release 1.1's ECO, the
derivative (whose func SDC sources it), release 1.2 and release 1.3 (with its period of 833 ps). The hand-off SDCs are
written from it by ``make views``, so they carry the same bound.

Runs
----

The release run, ``make signoff THREADS=8 RELEASE=1`` from a clean clone of commit 08e838b, rebuilt releases 1.0 and
1.1, the derivative and release 1.2 from their sources with the new SDC, and started release 1.3.
``scripts/reset_path.tcl`` then timed both paths at SS on each final database of that run, with extracted wires, once
under the func SDC of c151cd2 and once under the current one. It ran through ``make reset-path`` with ``FLOW_DIR``
and ``DESIGN`` set to each level's folder in that clone, the recipe that ``make reset-paths`` runs on a build of your
own. The script reads the bound in force from the report and fails when it is not the expected one, and it was seen
to fail on release 1.0's database when told to expect 10 ns under the current SDC.

Slack at SS with extracted wires on the final databases of the release run of 08e838b:

.. list-table::
   :header-rows: 1

   * - Level
     - Core first stage, SDC of c151cd2 (10 ns)
     - Core first stage, current SDC
     - APB first stage (10 ns in both)
   * - release 1.0
     - +9,923.5 ps
     - +923.5 ps against 1,000 ps
     - +9,923.0 ps
   * - release 1.1 (ECO)
     - +9,923.4 ps
     - +923.4 ps against 1,000 ps
     - +9,922.9 ps
   * - derivative
     - +9,926.2 ps
     - +926.2 ps against 1,000 ps
     - +9,928.3 ps
   * - release 1.2
     - +9,922.1 ps
     - +922.1 ps against 1,000 ps
     - +9,921.0 ps
   * - release 1.3 (see section Release 1.3)
     - +9,908.7 ps
     - +741.7 ps against 833 ps
     - +9,908.9 ps

Release 1.0's path under the current SDC, from the script's report::

   Startpoint: apb_presetn (input port clocked by apb_pclk)
   Endpoint: u_apb_regs.u_core_apb_reset.u_sync.first_stage_reg
             (rising edge-triggered flip-flop clocked by clk)
        1    5.0   23.2    8.6    8.6 ^ apb_presetn (in)
        4    6.1   28.2   37.2   45.8 ^ input1758/Y (BUFx4_ASAP7_75t_L)
                   30.1    4.0   49.8 ^ u_apb_regs.u_core_apb_reset.u_sync.first_stage_reg/D (SDFHx1_ASAP7_75t_L)
                        1000.0 1000.0   max_delay
                         -26.8  973.2   library setup time
                                923.5   slack (MET)

The port buffer sits beside the pin and drives both first stages, so each level has over 900 ps to spare and no
level needed a new layout or an ECO. The flow reads the same SDC at every stage, and the layouts came out as those of
the release run of 5a7401d.

Sign-off
--------

In the release run every project check passed on releases 1.0, 1.1 and 1.2 and the derivative, ``make
rel12-outline-fails`` and ``make rel13-abstract-fails`` saw their checks fail on release 1.1's layout as they must,
and signoff passed 28 checks on each level (29 on release 1.1) but
failed ``record`` on one figure, the count of SDC exceptions (15 against the recorded
14). The count rose by the new ``set_max_delay``, and every other recorded figure equalled its row, the slacks to
the picosecond among them. The layout pictures of release 1.1, the derivative and release 1.2 from that run equal
``doc/images/final.png``, ``doc/images/d16_final.png`` and ``doc/images/rel12_final.png`` byte for byte.
``signoff run CONFIG --record --only exceptions`` on each of the four databases renewed that one row of each level
in ``runs/signoff.csv``. ``signoff run CONFIG --release`` then ran again on the same databases with the renewed
file, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
   * - release 1.0
     - SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` (18 of 18) among them
   * - release 1.1 (ECO)
     - SIGNOFF PASS, 30 checks passed, ``lock``, ``frozen``, ``goals`` and ``record`` among them
   * - derivative
     - SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among them
   * - release 1.2
     - SIGNOFF PASS, 29 checks passed, ``lock``, ``goals`` and ``record`` among them

No release run was made from a clean clone of the commit that holds the renewed rows. The databases judged are those
that the release run of 08e838b built from its clean clone, and the renewed file differs from that commit's in the
four ``exceptions`` rows alone.

Release 1.3
-----------

The release run starts release 1.3 once release 1.0's views are written. Its global route repeated the development
run of c151cd2 exactly (55,790 cells, no overflow, -3.0 ps of setup at SS and -8.1 ps of hold at FF before the ECO
stage), so the new bound changed nothing there either. After detailed routing, setup was +13.2 ps at SS and hold
-10.2 ps at FF on two endpoints, which the ECO stage's first round mended (+10.2 ps at FF). The stage then stopped
the flow (``FLOW FAIL: timing still fails after the ECO``) on 20 max-slew violations at FF in both modes, up to
7.5 ps over the 320 ps limit. All 20 are loads of one net, ``net2548``, which a ``BUFx10`` placement buffer
(``place2554``) drives into 91 gate inputs, and neither ECO round changed them::

   Pin                                    Limit    Slew   Slack
   _061596_/B                            320.00  327.45   -7.45 (VIOLATED)
   _062299_/A1                           320.00  327.28   -7.28 (VIOLATED)
   _062331_/A1                           320.00  323.15   -3.15 (VIOLATED)

So release 1.3 has no final database from this run. On its global-route database, with wires estimated from
placement, the path to the core's first stage had +738.0 ps against 833 ps. The release run exited with make's error
status after 21,655 s, since release 1.3 failed.

``repair_design`` judges its buffering on estimated wires, which put the net within the limit, so it left the net as
it was. Commit 4ce55b5 gives the ECO stage a step after ``repair_design`` that moves the loads above three quarters of
the limit to a copy of the driver at their centroid (run record Release 1.3, section Pins fixed: routing, ECO and
sign-off). ``make rel13-signoff SIGNOFF_ARGS=--record`` then ran from the release run's detailed-route database in
the development build. One ECO round gave 0 slew violations, +13.2 ps of setup at SS and +10.2 ps of hold at FF.
The row of the table above comes from that final database. Its sign-off under the new SDC:

- ``signoff run signoff/cjt_reconstructor_rel13.toml --record``: SIGNOFF PASS, 28 checks passed, with 15 SDC
  exceptions. ``--record`` renewed release 1.3's 16 rows in ``runs/signoff.csv``, which came from the run of
  220a2af, whose pins had moved.
- ``signoff run ... --release --out build/signoff/rel13-release`` on the same database: SIGNOFF PASS, 29 checks
  passed, ``lock``, ``goals`` and ``record`` (18 of 18) among them.
- Every project check passed (``make rel13-checks``), the abstract and clock tree checks among them.

Release 1.3's own release run, ``make rel13-signoff RELEASE=1`` from a clean clone of commit ca34890, then built
the level from its sources and exited 0 in 8,795 s with the same final DEF, SIGNOFF PASS under the release bars (29
checks, ``record`` 18 of 18) and every project check passing; ``make reset-path-rel13`` on its final database gave
the same +741.7 ps (run record Release 1.3, section Release run).
