Derivative: first full pass
===========================

The first full pass took ``cjt_reconstructor16`` from its placed database through the clock tree, routing, the ECO
stage, GDS and every hand-off view (``make d16``), then ran its whole sign-off configuration and the project's
checks (``make d16-signoff``). The flow ran on 6 threads with the scripts and settings of commit 2cb8356.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Placed cells
     - Notes
   * - detailed placement
     - +95.7
     - \-
     - 67,413
     - ideal clocks
   * - clock tree, repaired
     - +33.8
     - +10.0
     - 70,674
     - 116 clock gates on ``clk``, 30 balance buffers, 146 gates upsized
   * - global route, two hold repairs
     - +5.1
     - +8.3
     - 70,717
     - no overflow; the first hold repair took setup from +47.4 to +8.8 ps
   * - detailed route
     - \-
     - \-
     - 70,717
     - 0 violations, 0 antenna violations, 20 minutes
   * - ECO stage, extracted
     - +27.96
     - +2.39
     - 70,717
     - nothing to repair in ``func`` or ``shift``

The ECO stage timed ``shift`` with the derivative's own SDC, which holds ``scan_enable`` at the scan flip-flops, so
every flip-flop behind a clock gate was clocked::

   flow: eco before, func SS setup WNS 27.96 ps TNS 0.00 ps (0 failing), hold WNS 28.76 ps TNS 0.00 ps (0 failing), 0 slew, capacitance or fanout violations
   flow: eco before, func FF setup WNS 185.09 ps TNS 0.00 ps (0 failing), hold WNS 2.39 ps TNS 0.00 ps (0 failing), 0 slew, capacitance or fanout violations
   flow: eco before, shift SS setup WNS 715.02 ps TNS 0.00 ps (0 failing), hold WNS 28.76 ps TNS 0.00 ps (0 failing), 0 slew, capacitance or fanout violations
   flow: eco before, shift FF setup WNS 846.52 ps TNS 0.00 ps (0 failing), hold WNS 2.39 ps TNS 0.00 ps (0 failing), 0 slew, capacitance or fanout violations

The layout holds 1,481 hold buffers, against 1,010 in release 1.0. The worst setup paths at global route ran from
the normalizer's scaling multipliers into ``precoder_data``, at +5.1 ps. The chains kept their lengths through the
tree order (955 flip-flops in chains 0 to 5, 954 in chain 6 and 123 in chain 7).

Sign-off
--------

``signoff run signoff/cjt_reconstructor16.toml`` passed 27 checks and failed two::

   FAIL  electrical   12 of 13 items passed, 290 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_enable
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cjt_reconstructor16: run once with --record, and commit it
   SIGNOFF FAIL cjt_reconstructor16 (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
   * - Setup at SS, ``func``
     - +28.0 ps (TT +130.3, FF +185.1)
   * - Hold at FF, ``func`` and ``shift``
     - +2.4 ps (SS +28.8, TT +13.1)
   * - Placed cells
     - 70,717
   * - Clock skew, latency at SS, clock-pin slew, port skew
     - 30.0 ps, 354.6 ps, 36.7 ps, 14.1 ps
   * - Utilization (signoff)
     - 47.1%
   * - Wire length
     - 295,404 um
   * - Router violations, DRC
     - 0, 0 markers judged (56 of 280 windows)
   * - Static IR drop
     - 0.95% (6.6 mV), an estimate
   * - Power, workload at TT
     - 41.1 mW, an estimate
   * - Lanes, cycles per full report
     - 16, 5,014

Every project check passed on the first pass: the scan shift simulation through all eight chains of the final
netlist, the four-state simulation of ``cjt_reconstructor16`` in both reset orders, the SLVT share (0% of 70,717),
the outline, the clock tree (``clk`` skew 32.7 ps at SS against 50 and 23.3 ps at FF against 30), the throughput
figure (16 lanes, 5,014 cycles against 6,400), the abstract's keep-out, and flat timing of two instances at FF
(hold +2.4 ps in ``func`` and ``shift``, as alone). The clock-pin slew check is not applicable, because the SDC sets
no clock-path slew limit.

Cause and fix
-------------

Release 1.0's SDCs hold ``scan_enable`` by case analysis in both modes, so signoff takes the port as static and
does not ask for a port buffer. The derivative's ``shift`` SDC holds it at the flip-flops' ``SE`` pins instead, so
the port switches in ``shift`` and needs a buffer like every other switching input. ``buffer_ports`` passes over
an input under case analysis. The resize stage now lifts the ``func`` case analysis for the ports that a level names
in ``buffered_case_ports`` while it buffers the ports, and the derivative's settings name ``scan_enable``. Release
1.0's list is empty, so its stages run the same commands as before. The floorplan check follows the scan enable
through its port buffer, and was seen to fail when one flip-flop's ``SE`` was moved to another net.

The ``record`` check fails on any level that has no recorded figures yet. The derivative's figures are recorded
from its second pass.

Second pass
-----------

The second pass repeated the flow from the resize stage with the port buffer (commit 1e692bd), then ran
``make d16-signoff SIGNOFF_ARGS=--record``, which gave SIGNOFF PASS with 28 checks passed and wrote the
derivative's rows of ``runs/signoff.csv`` (commit 5e4180c). The project checks passed again.

The new buffer moved the placement slightly, and at global route the second hold repair put two hold buffers on
``precoder_ready`` around its port buffer. That input also starts the worst setup paths, through the skid buffer's
select (49 loads) into ``precoder_data``, so setup at global route fell to -5.7 ps::

   flow: after hold repair, setup 14.6 ps at SS, hold 8.0 ps at FF
   flow: after the second hold repair, setup -5.7 ps at SS, hold 8.3 ps at FF

Both buffers come from the flow's input hold margin of 20 ps, which sign-off does not apply. Detailed routing and
extraction gave back 20 ps, and the ECO stage found nothing to repair.

Correction, from the run record Derivative: margins at their cause and the first release: both buffers were
already in the database after the clock tree repair, whose hold repair took setup from +57.9 to +33.8 ps. The
second hold repair at global route added none on the trunk.

The worst setup path of the second pass at SS, from the flow's final report (``final_timing_SS.txt``), with the
clock tree lines left out. The port delay counts from the register nearest the mean clock arrival::

   Startpoint: precoder_ready (input port clocked by clk)
   Endpoint: u_normalizer.precoder_data[0]_reg
                   17.8    0.5  374.9 ^ u_datapath.power_accumulator.square[10]_reg/CLK (SDFHx1_ASAP7_75t_L)
                         500.0  874.9 ^ input external delay
        1    8.9   34.3   14.6  889.5 ^ precoder_ready (in)
        1    0.6   10.0   25.2  914.7 ^ hold8097/Y (BUFx2_ASAP7_75t_L)
        4   10.7   43.3   38.3  953.0 ^ input2122/Y (BUFx4_ASAP7_75t_L)
        2    6.9   48.0   48.7 1001.7 ^ hold8098/Y (BUFx2_ASAP7_75t_L)
        3    2.6   49.8   31.8 1033.5 v _092107_/Y (NOR2x1_ASAP7_75t_L)
        9    8.7   82.7   66.1 1099.6 v _092108_/Y (AO21x1_ASAP7_75t_L)
       49   46.1   43.1   51.6 1151.2 v place1128/Y (BUFx10_ASAP7_75t_L)
        1    0.8   18.9  115.2 1266.4 v _092326_/Y (AO21x1_ASAP7_75t_L)
                   19.0    0.1 1266.5 v u_normalizer.precoder_data[0]_reg/D (SDFHx1_ASAP7_75t_L)
                   19.0    0.5 1330.2 ^ u_normalizer.precoder_data[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
                         -30.0 1300.2   clock uncertainty
                         -19.2 1281.1   library setup time
                                 14.6   slack (MET)

The two hold buffers take 74 ps of this path. A later pass could spend that on setup by giving ``precoder_ready`` a
smaller flow margin than the 20 ps that release 1.0 needed for its inputs, or by a cone that does not fan the ready
input out to every output register.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup at SS, ``func``
     - +28.0 ps
     - +14.6 ps (TT +124.6, FF +182.7)
   * - Hold at FF, ``func`` and ``shift``
     - +2.4 ps
     - +3.1 ps (SS +29.3, TT +16.0)
   * - Placed cells, hold buffers
     - 70,717, 1,481
     - 70,539, 1,482
   * - Clock skew, latency at SS, clock-pin slew, port skew
     - 30.0, 354.6, 36.7, 14.1 ps
     - 30.0, 351.8, 34.3, 11.5 ps
   * - ``clk`` skew in the clock tree check, SS and FF
     - 32.7, 23.3 ps
     - 31.2, 22.0 ps
   * - Utilization, wire length
     - 47.1%, 295,404 um
     - 46.9%, 295,213 um
   * - Router violations, DRC
     - 0, 0 markers judged
     - 0, 0 markers judged (56 of 280 windows)
   * - Static IR drop, power at TT (estimates)
     - 0.95%, 41.1 mW
     - 0.95%, 41.1 mW
   * - signoff ``electrical``
     - fails on ``scan_enable``
     - passes

A clean clone of commit 2cb8356, run with ``make signoff THREADS=8`` beside these passes, rebuilt the first pass of
the derivative with the same figures in every field of its report (the simulation time aside), so the derivative's
flow repeats exactly at 6 threads. The same run gave SIGNOFF PASS for release 1.0 (``record`` passing) and for
release 1.1 (``frozen`` passing), with the new make rules and check scripts.

Not judged: the DRC windows that signoff's draw did not pick (224 of 280), and power and IR drop beyond their
estimates on typical-only SRAM views.

Release run
-----------

``make signoff THREADS=8 RELEASE=1`` from a clean clone of commit 5e4180c, whose checkout had the locked files
beside it, exited 0 after 102 minutes. It gave SIGNOFF PASS for release 1.0 (29 checks, ``lock`` and ``record``
among them), for release 1.1 (30 checks, ``frozen``, ``goals`` and ``record`` among them) and for the derivative
(29 checks, ``record`` among them), and every project check passed on each level::

   SIGNOFF PASS cjt_reconstructor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cjt_reconstructor16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cjt_reconstructor_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative's report equals that of the second pass in every figure but the simulation time, and the release
bars were applied to releases 1.0 and 1.1 only.

