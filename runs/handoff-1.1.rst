Hand-off views for release 1.1
==============================

Release 1.1 corrects three things in the hand-off and the project's own checks of the release 1.0 layout
(``build/flow`` of the release run of 8c1062a): the scan shift views, the clock latency of the clock tree check, and
the fixed-outline items of the floorplan check. Every run below used that layout unchanged, with its
``6_final.spef`` and the hand-off netlist, and wrote to ``build/h2``. No flow stage and no constraint file changed,
so the layout, the functional views and sign-off's figures stay those of release 1.0.

Shift mode behind the clock gates
---------------------------------

The shift reports of release 1.0 listed 8,437 unconstrained endpoints at every corner. The cause is the case
analysis ``set_case_analysis 1 [get_ports scan_enable]``, which reaches the ``SE`` pin of all 106 ICG cells as well
as the 6,088 scan flip-flops. The ICG Liberty views have a conditional ``combinational_fall`` arc from ``CLK`` to
``GCLK`` (``when : "(ENA) + (!ENA * SE)"``) beside the unconditioned arc. With ``SE`` at 1 the condition is true, and
OpenSTA then turns the unconditioned arc off, so the gate passes only the falling edge::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 19.84:20.88
     v -> v 20.89:21.92
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 20.89:21.92

At ``u_datapath.lanes[4].term_lane.active_first[0]_reg/CLK`` the late arrival of the rising edge read ``-INF`` and
``report_checks -to .../SI`` found no path. ``check_setup -no_clock`` stays silent, since the falling edge does
arrive. Sign-off times these registers because it reads the ICG views with that condition removed. The gated
registers also dropped out of the mean clock arrival that the SDC measures, so the shift SDC took
``u_report_queue.copy_num_subbands[7]_reg`` as the reference register of ``clk`` where the func SDC takes
``u_datapath.lanes[4].term_lane.residue[3]_reg``.

``flow/views_sdc.tcl`` now sets a case analysis of 1 on a port that reaches only ``SE`` pins, among them those of clock
gates, on the scan flip-flops' ``SE`` pins instead. This keeps every scan mux selected, as the constraint intends,
and leaves the gates' ``SE`` pins timed from ``scan_enable`` with its 5 ns input delay. The change is made while the
SDC is read, so the mean arrival counts the gated registers, and the header of the SDC says so. The shift SDC has
7,008 lines (917 before), 6,088 of them the pin case analyses. ``flow/views_timing.tcl`` now counts the register
clock pins that their active edge never reaches, lists them, and fails when there is one.

Hand-off timing from ``env FLOW_DIR=build/flow VIEWS_DIR=build/h2/views MODE=shift CORNER=<corner> sta -no_init
-no_splash -exit -threads 2 flow/views_timing.tcl``, against the release 1.0 reports and sign-off's run of 8c1062a:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Shift mode
     - Release 1.0 views
     - Release 1.1 views
     - Sign-off
   * - Setup WNS at SS, TT, FF (ps)
     - 751.5, 831.2, 872.4
     - 751.5, 831.2, 872.4
     - 751.5, 831.2, 872.4
   * - Hold WNS at SS, TT, FF (ps)
     - 32.4, 17.2, 9.0
     - 21.8, 11.9, 5.0
     - 19.3, 11.9, 5.0
   * - Unconstrained endpoints
     - 8,437
     - 0
     - \-
   * - Register clock pins without their active edge
     - 4,498 of 6,096 (SS)
     - 0 of 6,096
     - \-

The new count failed on the release 1.0 shift SDC (``VIEWS_DIR`` holding that SDC, exit 1)::

   FLOW FAIL: 4498 register clock pins are unclocked in mode shift at SS, listed in build/h2/views_before/reports/timing_shift_SS.txt

The worst shift hold is now the same path as in func at each corner. The 2.5 ps left between the views and sign-off
at SS is also there in func (21.8 against 19.3 ps) and comes from the reference register, which the views choose
over three corners and sign-off at one. The func SDC, reports and port budgets came out as in release 1.0 apart
from the commit in their headers.

Every endpoint's worst slack was compared at SS between the two shift SDCs. All 6,398 endpoints timed before are
timed after, with 19,266 endpoint checks more, among them the 106 gates' ``SE`` pins (worst setup 3,333.3 ps, worst
hold 177.2 ps). 457 endpoints lost slack. The 65 output ports of ``clk`` gained 1.0 ps of setup and 1.65 ps of hold,
because their delays now count from the reference register of the func SDC, and the first flip-flop of chain 6
(``u_datapath.stage_tag[7][4]_reg``, fed by ``scan_in[6]``) lost the same. No other endpoint gained slack. The
gain is the distance between the two reference registers, and the one now used is the register nearest the mean
that the func SDC and sign-off define.

Shift timing models
-------------------

``flow/views.tcl`` takes the mode from ``MODE`` and writes ``cjt_reconstructor_shift_SS.lib`` and
``cjt_reconstructor_shift_FF.lib`` from the shift SDC without its ``set_driving_cell`` lines, one corner a session,
as for the func models. Each model is read back in the same session, and in shift every ``scan_in`` must have a
setup and a hold arc and every ``scan_out`` a clock-to-output arc. Both models read back with 323 arc sets and all
16 scan ports. A model written the same way from the release 1.0 shift SDC failed that check::

   FLOW FAIL: build/h2/views_before/cjt_reconstructor_shift_SS.lib lacks 17 arcs: scan_in[0] setup, ...

Only chains 6 and 7 had their input arcs and chains 5 to 7 their output arcs, so a shift model could not be written
correctly before this change. The shift models have no arcs on ``rst_n``, ``apb_presetn`` and ``scan_mode``, which
the shift SDC holds, nor on ``apb_pready``, which is constant in shift. ``scan_enable`` has a setup arc of 1,098 ps
at SS, from the clock gates' ``SE`` pins. Their scan port arcs equal those of the release 1.0 func models at SS
and FF.
The func model at SS and the abstract, written again, equal release 1.0's apart from the header.

The temporary files of both scripts (written SDC, model SDC, unedited abstract) are now kept in ``VIEWS_DIR`` and
deleted, so that the scripts write nothing into ``FLOW_DIR``.

Clock latency
-------------

``scripts/clock_tree.tcl`` gave a mean insertion of 274.5 ps for ``clk`` at SS, 68.5 ps below sign-off's
``clock_latency_ns`` of 0.343. ``extract_parasitics`` fills only the database, and the timer never saw the
extracted wires (``report_parasitic_annotation``: 60,072 unannotated drivers). Written to a SPEF and read back in
the same session, the wires add 92.6 ps to the late arrival. Sign-off's figure is the mean over the flip-flops of
the point midway between the early and the late arrival (``/opt/signoff/sdc.tcl``), which is 24.1 ps below the late
mean. The script now writes its extraction to a temporary SPEF and reads it, and it prints that mean as the clock
latency beside the late insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk`` unless noted
     - Before
     - After
     - Sign-off
   * - Late insertion delay at SS, mean (ps)
     - 274.5
     - 367.1
     - \-
   * - Clock latency at SS, FF (ps)
     - \-
     - 343.0, 205.2
     - 343.0, 205.2
   * - Clock latency of ``apb_pclk`` at SS, FF (ps)
     - \-
     - 83.8, 48.3
     - 83.8, 48.3
   * - Skew at SS, FF (ps, targets 50 and 30)
     - 35.0, 18.8
     - 34.7, 22.7
     - 31.0 (SS)
   * - Port registers around the mean at SS (ps)
     - -11.5 to +19.8
     - -13.9 to +14.6
     - 13.3 (farthest)
   * - Port registers around the mean at FF (ps)
     - -8.4 to +10.2
     - -9.0 to +10.2
     - 10.1 (farthest)

The figures before are those of ``build/checks/logs/clock_tree_CORNER.log`` of the release run. The figures after
came from ``env CORNER=<corner> LAYOUT_DB=build/flow/6_final.odb openroad -no_init -no_splash -exit -threads 2
scripts/clock_tree.tcl``. The port register spread now equals that of the port budget reports. The tree of
commit 7996167 that the skew targets once failed on no longer exists. In its place the script ran on
``build/flow/5_1_cts.odb``, the tree before the gates are balanced, with ``PARASITICS=placement``::

   clock_tree: FAIL clk skew 83.2 ps at SS (target 50 ps)
   CLOCK TREE FAIL (1 failures)

Fixed outline in the floorplan check
------------------------------------

The row and site item of ``flow/check_floorplan.tcl`` only asked for whole numbers, and the core area of a
database does not follow its rows. The item now compares the core area with the settings' 473 rows and 3,311
sites, and a new item counts the rows by their origins and their span in sites. A throwaway odb script wrote a
copy of ``3_1_floorplan.odb`` to ``build/h2/wrong_outline`` with the die 5.4 um wider, the core 0.027 um shorter
and the top row removed. With ``FLOW_DIR=build/h2/wrong_outline`` (placed database and Liberty linked from
``build/flow``) the check exited 1::

   CHECK FAIL: die 188.514 x 132.030 um (183.114 x 132.030 fixed at freeze)
   CHECK FAIL: die area 24889.5 um2 (24,177 at most)
   CHECK FAIL: core area is 473.000 rows by 3310.500 sites (473 by 3311 in the settings)
   CHECK FAIL: placement rows: 472 rows spanning 3311.000 sites (473 by 3311 in the settings)
   check: 4 failures

A copy of ``flow/`` with ``core_sites`` set to 3312 failed the settings item and both row items. On ``build/flow``
every item passed (``check: floorplan targets met``).

Not run
-------

``make views`` was not run as a whole, because the release 1.0 build is older than the checkout and make would
rebuild every stage. The scripts ran directly, as the rules run them. The func models at TT and FF were not written
again, and no shift model was read into a parent. Sign-off and CI were not run here; the release run of commit
6a40c7f later built every view with ``make views`` and ran both.

``scripts/check_common.tcl``, which ``scripts/clock_slew.tcl`` shares, extracted without annotating the timer too.
The read-back has since moved from ``clock_tree.tcl`` into its ``read_parasitics``, so every check that extracts gets
it. On the release run's layout of release 1.0 the clock tree check then printed the same lines at SS and FF as in
that run. The clock-pin slew check stops before it times anything, since no SDC sets a clock-path slew limit.
