=============
Design review
=============

Each row is a fault found by review of the architecture before design work, with the case that shows it, the fix
in the design and the test or run that covers it. Rows 1 to 11 come from the first review. Rows 12 to 17 come from a
second review, and their fixes are the decisions on buffer and queue release, ``report_first``, the configuration
request and the reset synchronizers described in the Specification. A testbench run passes when it ends with
``BENCH PASS``. All eleven runs of ``cjt_reconstructor_tb`` pass at commit 9572715 and again in the full sign-off
run of commit 95a0c73 (signoff ``bench``), and the lane testbench passes. Sign-off figures below come from that run,
which ended in SIGNOFF PASS. Rows 18 to 20 come from a review of the
architecture changes made after the second review (output gain, ``report_first``, configuration word, reset
synchronizers, buffer and queue release, event crossings), made by working cases through the RTL and the model.
Rows E1 to E4 come from the review of release 1.1, the refusal of unprivileged writes made as an ECO on the
database of release 1.0 (Specification, section Release 1.1). Their status is that of the release run of commit
6a40c7f, which repeated the ECO development run of commit f9361de. Rows D1 to D6 come from the review of the 16-lane
derivative ``cjt_reconstructor16`` (Specification, section Derivative with 16 lanes), and row D7 from its closure
for release. Their status is that of the release run of commit 481eef1, which repeated the derivative's
development run of commit b011107. Rows R1 to R4 come from the review of release 1.2, release 1.1's design in a 60%
outline with its tie cells and leakage recovered (Specification, section Release 1.2). Their status is that of the
release run of commit 5a7401d, which repeated the development run of commit 282390c (run record Release 1.2:
outline, tie cells and power recovery). Rows S1 to S4 come from the review of release 1.3, release 1.2's design at
0.833 ns in release 1.2's abstract (Specification, section Release 1.3). Their status is that of the release run
of commit ca34890 (``make rel13-signoff RELEASE=1`` from a clean clone), which repeated the layout that the ECO stage
of commit 4ce55b5 finished on the detailed-route database of the release run of 08e838b (run record Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 25 17 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A phase sum of 512 lies in an odd octant with r = 0 and folds to index 512, which a 512-entry sine table lacks.
       The lane gave (0, 511) in place of (361, 361), and likewise at 1536, 2560 and 3584.
     - serious
     - Octant table of 513 entries (0 to 512) in the RTL and the model
     - Lane testbench over all 4,096 phases, ``+test=small``
     - passes
   * - 2
     - At a group change up to seven ports of the old group are still inside the lanes. A lane used by a group of 9
       and idle in the next group of 7 froze or zeroed those ports, or gave them the next group's amplitude.
     - serious
     - Valid bit and amplitude travel with each port, stages are enabled by their valid bit, the output is zeroed by
       the output stage's valid bit, the lane gate stays open during a shadow load and while a valid port is inside
     - ``+test=small`` (groups of 16, 0, 16 and of 9 + 7)
     - passes
   * - 3
     - With the precoder stream stalled during the readout of subband s, layer 0 of subband s + 1 completed and
       overwrote the single scale register of layer 0, so the rest of subband s was scaled by the wrong factor.
     - serious
     - Four scale entries, one per (buffer, layer), each written at its layer's last accumulate and freed with its
       buffer, and the root works on a held copy of the power
     - ``+test=long_stall``, ``+test=backpressure``
     - passes
   * - 4
     - The stall per subband was assumed, not derived. With both roots taken after the subband ends, the first read
       waited 17 to 29 cycles, giving 273 to 285 cycles a subband.
     - moderate
     - Roots taken as each layer completes and readout from the cycle after the last write, which gives 263.5
       cycles a subband with 16 lanes (Specification, Throughput)
     - ``+test=workload`` (``FIGURE report_cycles`` and stall cycles per subband)
     - passes, 7,296 cycles a report, no stall
   * - 5
     - At power-up the lanes hold no coefficient and their gates stay closed, so their random output registers were
       summed into each port. A core reset while the normalizer was gated and stalled left ``precoder_valid`` high.
     - serious
     - The core reset forces every clock gate open, and its minimum length includes two ``clk`` edges after the gates
       open
     - Four-state simulation (Icarus), ``+test=core_reset``
     - ``+test=core_reset`` passes, four-state simulation passes (``make signoff`` at 95a0c73)
   * - 6
     - One configuration copy served two reports at once, so a write during report k changed k, or changed k + 1
       whose basis phases were already built. An APB reset with k running and k + 1 queued could drop
       ``report_ready`` in the middle of k + 2.
     - moderate
     - One copy per queue, taken at the first word, with the enable sampled only at a first word, and a started
       report received whole
     - ``+test=config_change``, ``+test=apb_reset``
     - passes
   * - 7
     - Each SRAM clock edge costs 1.345 pJ, so an ungated clock pin draws 2.69 mW at 1 GHz and the eight macros about
       38.7 mW, before the 1.5 mW per macro that the power check adds.
     - moderate
     - Each SRAM clock pin is gated per access, and the straps over each macro are sized for its Liberty power plus
       1.5 mW
     - signoff ``power`` and ``ir``
     - passes at 95a0c73: 38.2 mW at TT with 20.0 mW in the SRAMs, IR drop 0.84% (estimates)
   * - 8
     - The precoder output registers sat behind the normalizer's clock gate, which adds 30 to 40 ps at SS, so they
       missed the window around the mean clock arrival.
     - moderate
     - Every port register on the free-running clock
     - signoff ``clocks``
     - passes at 95a0c73 (port skew 13.3 ps)
   * - 9
     - 13 to 15 lanes have the worst case of 12, since a polarization can hold all 16 coefficients, and the sizing rule
       could land on 15 lanes if taps were counted.
     - moderate
     - 13 to 15 lanes are held to the 8,200-cycle bound, and cells are counted as ``placed_cells``
     - signoff ``goals`` (``report_cycle_margin``) on ``+test=workload``
     - passes at 95a0c73 (7,296 cycles, margin 904)
   * - 10
     - A second pass reads the table one cycle after the first, so its square is accumulated at cycle 14 and three
       added wire stages would give 17.
     - moderate
     - The count starts at the registered table address, and at most two stages may be added
     - SVA latency property in the RTL, in every bench run
     - passes
   * - 11
     - (5,800 + 2,388) / (160 x 114 - 324) gives 45.7%, and 114 um is not a whole number of 0.27 um rows.
     - minor
     - Core recomputed from the synthesized netlist, 175.77 x 125.55 um (465 rows) at 12 lanes
     - Floorplan check in CI (utilization, ratio, rows)
     - passes on the placed 12-lane database
   * - 12
     - A buffer was issued into one write latency before its readout ended. With ``precoder_ready`` low during that
       readout, the next subband's writes overwrote ports not yet read.
     - serious
     - A buffer is issued into only after its last port has passed the scaling multiplier
     - ``+test=long_stall``
     - passes
   * - 13
     - A scale entry was freed while ports of its subband still waited in the normalizer behind a stalled precoder
       stream, and the next subband's root overwrote it.
     - serious
     - A buffer and its two scale entries are released together, after the buffer's last port has been scaled
     - ``+test=long_stall``
     - passes
   * - 14
     - A third report was accepted into the queue of a report whose last beats were still being sent, and overwrote
       that report's configuration copy.
     - serious
     - Queue, configuration copy and basis-table slot are freed together at the last beat or at the drop, so at most
       two reports are alive
     - ``+test=config_change``
     - passes
   * - 15
     - After a core reset alone, the report input took the tail of an interrupted report as the start of a new one.
     - moderate
     - ``report_first`` marks each first word, and after a core reset words are discarded until one has it
     - ``+test=core_reset``, ``+test=malformed``
     - passes
   * - 16
     - After a core reset alone, the core's configuration stayed at its reset values with the enable cleared, and
       nothing sent it again, so no report was accepted until software happened to write a register.
     - serious
     - The core requests the configuration word from its reset until a word arrives, and the APB side then sends it
     - ``+test=core_reset``, ``+test=both_resets``
     - passes
   * - 17
     - An asynchronous reset assertion reached the synchronous-reset flip-flops and the clock-gate enables at
       different edges, so a domain could enter reset in a mixed state.
     - moderate
     - Each reset synchronizer passes assertion as well as release, so a domain enters and leaves reset at one edge
     - ``+test=both_resets``, signoff ``crossings``
     - ``+test=both_resets`` passes; ``crossings`` passes at 95a0c73 (it had failed at 9c2a70e for missing
       entries, listed since)
   * - 18
     - The output gain had been raised to 2^12 on the assumption that at most a quarter of a layer's power falls on
       one port. The beams of a TRP need not be orthogonal, and a legal report (T = 1, S = 5, N3 = 35, beams
       (7, 2), (5, 0), (8, 3), (9, 5)) put 65% of the power on one port, which reached -3315 and was clipped to -2048.
     - moderate
     - The gain is back at 2^11, where that case peaks at 1,658, and the specification gives the reason
     - ``+test=small`` (case "two thirds of the power on one port")
     - passes
   * - 19
     - The core side cleared its received configuration word at the APB reset. A report whose first word was
       accepted in the third or fourth clk cycle after ``apb_presetn`` fell copied the reset configuration and sent
       1,216 beats with wrong phases in place of 640.
     - serious
     - The core keeps its last word through either reset and clears only the word's valid flag and the handshake
     - ``+test=apb_reset`` (first word swept across the cycles after the fall)
     - passes
   * - 20
     - Events carried in the cycles after an APB reset were counted, while the interface said they were lost.
     - minor
     - The interface now says that events in that window are lost or counted, and that the order is free
     - review of the RTL
     - document corrected
   * - E1
     - The cone copy leaves the old cone gates, and the hold buffers on the changed registers' D pins, without loads.
       Removing them removes cells of the start database, which signoff's ``frozen`` check counts as placement
       changes, so it fails.
     - serious
     - Each removed cell is listed under ``frozen.except`` by its exact name, taken from the ECO's change report,
       with the reason
     - signoff ``frozen`` of the ECO configuration
     - failed with 92 removed cells before the list, passes with it (0 changes to ports, pins, pin order, outline
       and clock tree)
   * - E2
     - In release 1.0 the net of ``apb_pprot[0]`` holds only its port, since the flow's port buffering skipped the
       unloaded port. The copied cone would wire the port straight to a gate, and signoff's ``electrical`` check
       fails on that.
     - moderate
     - The ECO gives the newly loaded port a ``BUFx4_ASAP7_75t_L``, as the port buffering does, and joins the other
       port inputs of the cones to the outputs of the existing port buffers, before the hold repair
     - signoff ``electrical`` of the ECO configuration
     - buffer ``eco1_apb_pprot_0_buffer`` added; ``electrical`` passes on the ECO database (13 of 13 items)
   * - E3
     - The other benches refuse their own writes under release 1.1. The four-state bench writes CONFIG and CTRL with
       ``apb_pprot`` = 0, so the enable stays 0 and it times out. The activity run's bench drives a random
       ``apb_pprot`` and half of its writes fail, so no power view is built.
     - moderate
     - Release 1.1's project checks and activity run use the patched copies (``make eco-signoff`` passes
       ``RTL_DIR`` and ``TB_DIR`` of ``build/eco1/src``), and release 1.0's keep the locked benches
     - ``make eco-signoff`` project checks, power views
     - the locked four-state bench on the patched RTL fails with 0 of 16 beats in both release orders, and 9 of the
       11 locked bench runs fail. With the patched copies, the four-state check and the power views of release 1.1
       pass in ``make eco-signoff`` (37.31 mW at TT, estimate)
   * - E4
     - A refused write that starts a configuration transfer cannot be seen by the planned test, since a transfer of
       unchanged values leaves the core's word as it was.
     - moderate
     - A privileged CONFIG write follows each refused one at once, and a report's first word is presented just
       after the idle handshake bound and must run on the new configuration. Every register is read back after each
       refused write
     - ``+test=privilege``
     - passes on the patched RTL. Fails on the RTL of release 1.0 (``PSLVERR 0, expected 1``). A transfer started
       by a refused write of the same value delayed the new configuration about 25 ns past the bound in a probe of
       the bench
   * - D1
     - The architecture issued into a subband buffer 11 cycles before the predicted end of its readout. With 16
       lanes, a drop of ``precoder_ready`` near that end left reads of the buffer pending while the next subband's
       writes landed on the single-port buffer.
     - serious
     - None in the design. A buffer is already issued into only after its readout has ended (Specification, section
       Throughput, and row 12), and only the architecture's text was corrected. With 16 lanes the hand-over sets the
       pace of every subband, so it is tested at that lane count
     - The derivative's ``+test=long_stall``, which drops ``precoder_ready`` within the last 16 read cycles of a
       readout, shows that it did and matches the model
     - passes: 15 drops in the window, every beat matched the model. Fails with the window moved 32 cycles earlier
       (``no drop of precoder_ready in the last 16 read cycles of a readout``)
   * - D2
     - The four-state and scan shift simulations instantiate ``cjt_reconstructor``. On the derivative they fail, or
       simulate the 12-lane RTL when ``rtl/`` is on the path.
     - moderate
     - The top is renamed in every bench, script and constraint that names it, and scripts take the name from the
       level's settings where they can
     - The derivative's project checks (scan shift simulation, four-state simulation) on its own netlist and RTL
     - passes: the scan shift simulation through all eight chains of the derivative's netlist, and the four-state
       simulation of ``cjt_reconstructor16`` in both reset orders. Each fails when the top is not the level's
   * - D3
     - Release 1.0's flow holds ``scan_enable`` at the port in ``shift``, so its repair stages leave the flip-flops
       behind clock gates unclocked. On the derivative's longer chains, ``shift`` hold would be found only by
       sign-off.
     - moderate
     - The derivative's ``shift`` SDC holds ``scan_enable`` at the ``SE`` pins of the scan flip-flops, and its
       flow's ECO stage reads it as sign-off does. Release 1.0 keeps its own SDC so that it rebuilds exactly
     - ``shift`` hold at FF in the derivative's ECO stage and in its sign-off
     - passes: ``shift`` hold +3.3 ps at FF in the ECO stage and in sign-off, with every flip-flop clocked. The
       port took a buffer, since it now switches in ``shift``
   * - D4
     - The block is one design, and sweeps are out of scope. A second hardening of the same RTL could read as a
       comparison.
     - moderate
     - None needed. The derivative is the same design at the lane count for which the 6,400-cycle limit is stated,
       with its own configuration, limits and views, and it is presented by its own figures and never as a
       comparison
     - README and Integration notes
     - README, section Derivative, and Integration notes, section The 16-lane derivative
   * - D5
     - Every new flip-flop is on ``clk``, so only the seven ``clk`` chains take them. The longest chain is about 975
       flip-flops, not the 890 first estimated.
     - minor
     - The longest chain is sized as the ``clk`` flip-flops divided by seven, and the ``apb_pclk`` chain is unchanged
     - The derivative's scan shift simulation and its ``shift`` timing
     - 955 flip-flops in chains 0 to 5, 954 in chain 6 and 123 in chain 7. The scan shift simulation passes, and
       ``shift`` setup and hold pass at every corner
   * - D6
     - A cell ceiling of 140,000 admits far more than the derivative's synthesized netlist of about 64,000 cells,
       against 102,000 for the released block.
     - minor
     - The ceiling stays at 102,000, twice the planned 51,000 cells, which were drawn for 16 lanes
     - signoff ``size`` on the derivative
     - passes: 70,537 placed cells against 102,000 (64,725 synthesized)
   * - D7
     - The flow's hold repairs put two buffers (74 ps at SS) on ``precoder_ready`` ahead of the NOR2 that feeds both
       the short ``output_valid`` and ``precoder_last`` paths and the output registers' load enable of 49 loads.
       ``repair_timing -hold`` weighs a buffer's setup cost by the load with the most setup slack, so the
       setup-critical branch was delayed with the rest, and setup fell to +14.6 ps at SS.
     - moderate
     - The derivative's settings list ``precoder_ready`` in ``hold_free_ports``: the hold repairs hold its port net
       and port buffer output ``dont_touch`` and put the delay on the short branches. Its func SDC gives the input
       no flow margin on hold, since extraction gave its hold 17 ps back. Release 1.0's list is empty
     - Setup and hold of the derivative in its flow stages and in sign-off, and the clock tree repair stage of
       release 1.0, which must rebuild exactly
     - passes: setup +66.9 ps at SS and hold +3.3 ps at FF, no hold buffer on the trunk (run record Derivative:
       margins at their cause and the first release). Release 1.0's clock tree repair database was identical byte
       for byte, and release 1.1's ``frozen`` passes
   * - R1
     - The floorplan and outline checks hold the placed design to the fixed outline and 45%, so a 60% core fails
       them on every run.
     - serious
     - Release 1.2 is a level of its own. The fixed-outline table has an entry ``cjt_reconstructor_rel12`` with its
       outline, die-area goal and 60%, which the floorplan check (``outline_level``) and the outline check
       (``OUTLINE_LEVEL``) read for this level alone. Releases 1.0 and 1.1 keep their entry at 45%
     - The floorplan and outline checks of release 1.2 and of release 1.0, and ``make rel12-outline-fails``
     - passes: release 1.2's floorplan check (60.04% at floorplan against 65% at most) and outline check pass.
       ``make rel12-outline-fails`` sees release 1.2's outline check fail on release 1.1's layout (die, sites and
       rows, die area). In the release runs of 44cc416 and 5a7401d, release 1.0's and release 1.1's outline
       checks passed on their 45% entry (47.32% and 47.34% over the free core), and ``make ci`` runs release 1.0's
       floorplan check
   * - R2
     - With the subband column 35 um from the east edge, the rows east of it take few cells and the rest fill about
       74%. The channel between the basis tables and the column is about 10 um, below the 14 um that the taps need.
     - moderate
     - The column's east face stands 18.2 um from the die's east edge. The floorplan stage reports the row fill,
       global placement's density is set from it (0.70), and the outline stays at 60% only if the logic region is
       at most 70% full after placement
     - The floorplan stage's row fill, the floorplan check's fill of the logic region, global-route overflow and
       the congestion map (``make rel12-congestion``) before detailed routing
     - passes: row fill 58.0% after synthesis, 59.9% in the logic region after placement, channels of 14.05 and
       about 20.8 um. Global route had no overflow (M2 43.1% used). In the logic region M2 is 38.6% used on
       average and 69.1% in the worst 5.7 um tile, M3 34.7% and 75.0%
   * - R3
     - Per-class input hold margins equal to each class's change from global route to extraction leave the worst
       input of each class at about 0 ps at FF, and hand a parent that times the block flat nothing.
     - moderate
     - The flow's 20 ps input hold margin stays. Release 1.2's own input hold and flat-parent figures are given in
       the integration notes
     - Hold at FF by class (``scripts/hold_classes.tcl``) and the flat-parent check of release 1.2
     - passes: at FF the worst input port path has +27.7 ps, SRAM inputs +10.2 ps, scan inputs +10.2 ps and
       register paths +10.0 ps after the ECO stage's hold floor of 5 ps. The flat-parent check passes in both modes
   * - R4
     - ``repair_tie_fanout`` gives each load a tie cell of its own, so it returns one tie cell per constant input
       and misses the aim of 400 by about 3,500.
     - moderate
     - Synthesis flattens ahead of the logic mapping, so that constants reach the logic and no gate input is left
       tied. The rest share tie cells in a scripted step after global placement, in groups within a derived load,
       fanout and span, with a tie cell of its own for each constant output port
     - Tie cells by class with their largest fanout (``scripts/cell_kinds.tcl``), and signoff's ``antenna`` and
       ``drc``
     - passes: 221 tie cells against 3,954, on 448 SRAM pins (largest fanout 4), 168 flip-flop inputs (7), no gate
       input and 10 ports (1). Signoff's ``drc`` passes; ``antenna`` has nothing to judge, since ASAP7 has no
       antenna rules
   * - S1
     - Port paths fail at 0.833 ns on the fixed pins: the budgets are absolute, so each port path loses 167 ps, and
       release 1.2's report inputs, precoder outputs and ``precoder_ready`` come to -51.9, -58.6 and -122.5 ps.
     - high
     - One RTL decision for cones and ports: the report inputs select precomputed framing values through a
       multiplexer at the west pins, ``precoder_valid`` comes straight from a register, ``precoder_ready`` only
       selects between two next values of each output-stage register. The inputs are in ``hold_free_ports`` with no
       flow hold margin, and a single-load port buffer leaves its output net to the repair
     - Port budgets at SS at 0.833 ns on release 1.2's databases, then after placement, tree repair and global route
       (``scripts/speed_baseline.tcl``), at sign-off from the views' port budgets, and the input-port class of
       ``scripts/hold_classes.tcl`` at FF
     - passes: at 0.833 ns release 1.2's final database reads -52.0, -58.5 and -122.6 ps; after the RTL changes the
       placed database reads +118.9, +53.7 and +4.8 ps, the tree database +73.8, +50.4 and +12.1 ps, global route
       +97.5, +71.1 and +83.8 ps, and the views of the layout with release 1.2's pins +35.0, +82.0 and +13.5 ps at
       SS, with the report inputs' hold +10.5 ps at FF (views' port budgets). ``scripts/hold_classes.tcl`` was run
       on the first full run of 220a2af (input ports +20.2 ps), whose pins had moved, and not on the later layout
   * - S2
     - The outline fallback breaks the slot and relaxes the goal: release 1.1's outline does not fit the slot drawn
       for release 1.2, its pins are elsewhere and the strap-end feed points no longer match.
     - high
     - No fallback: release 1.2's outline, pins, macro places and grid are the level's (it sources release 1.2's
       settings), the locked die-area goal is 17,638 um\ :sup:`2`, and fill and congestion are answered inside the
       outline
     - The floorplan and outline checks on every release 1.3 build, and the abstract check (``make rel13-abstract``)
       against release 1.2's LEF, seen to fail on release 1.1's LEF (``make rel13-abstract-fails``)
     - passes: the outline and floorplan checks pass on every release 1.3 build (17,637.3 um\ :sup:`2`,
       60.69% at floorplan), and the abstract check fails on release 1.1's LEF as it must. It failed on the run of
       220a2af, where the pin placer had moved the pins; ``fixed_pins_file`` now places all 246 signal pins at
       release 1.2's positions and checks each, and on that layout the abstract check passes (276 lines equal to
       release 1.2's)
   * - S3
     - The IR margin is spent where the new cells go: release 1.2's worst node lies east of the subband column under
       two M9 straps fed from their south ends only, and scaled by cell power the drop there reaches about 3.1%.
     - medium
     - The grid is settled at the floorplan: the project's IR estimate, fed at the strap ends with the 0.833 ns
       workload, runs on the placed database (``make rel13-placed-ir``), and M8 straps would be added across the east
       strip until it reads at most 2.7%. M9 straps and LEF pins unchanged
     - The IR estimate at placement, and ``signoff run --only power,ir`` with its own ``--out`` on the first routed
       database
     - passes: the placed estimate read 2.07% on VDD and 2.19% on VSS, with the worst node at the northern subband
       buffer rather than in the east strip, so no M8 strap was added. ``--only power,ir`` on the first routed
       database gave 42.07 mW but could not count the current of cells that only the final stage connects; the full
       sign-off run read 2.64% (18.5 mV) on the final database of 220a2af and 2.66% (18.6 mV) on the layout with
       release 1.2's pins
   * - S4
     - The path budget was overstated by about 100 ps: uncertainty, the scan flip-flop's clock-to-output, setup and
       the late derate leave about 680 ps at 0.833 ns, not 780.
     - low
     - Figures corrected; RTL cuts sized from measured slack only: the final database timed with SLVT on every logic
       cell decides which cones are cut
     - The baseline's worst-path reports, arrival against required time (``make rel13-baseline``)
     - passes: the squares' path on release 1.2's final database has 683 ps between the launching flip-flop's
       clock-to-output and the capturing flip-flop's setup, with the clocks and uncertainty taken, and misses by
       126.8 ps; with SLVT on every logic cell it keeps +21.1 ps, the parser's field enables +0.7 ps and
       ``precoder_ready`` -51.4 ps, and those three were changed in the RTL (run record Release 1.3, section
       Baseline)
