Derivative: margins at their cause and the first release
========================================================

This record takes ``cjt_reconstructor16`` from its second pass (run of commit 5e4180c, :doc:`d16-first-pass`) to
its first release. The derivative's locked limits now hold its outline as a goal: ``die_area_um2`` at most 27,144
(194.076 x 139.860 um, 27,143.5 um2). The outline did not change.

Setup at SS: the cause
----------------------

In the second pass every one of the 20 worst setup paths at SS started at ``precoder_ready`` and ended at a
``u_normalizer.precoder_data`` register, at +14.6 to +18.9 ps. The worst path from a register was 56 ps better
(+71.1 ps, ``u_unpacker.u_parser.walk_bits[29]``). The path, read from the extracted database of that pass at SS
with the func SDC (one corner loaded, as in ``flow/final_timing.tcl``)::

   Startpoint: precoder_ready (input port clocked by clk)
   Endpoint: u_normalizer.precoder_data[0]_reg
   Fanout    Cap   Slew  Delay   Time   Description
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
                                 14.6   slack (MET)

``precoder_ready`` enters at the east edge (194.0, 54.6 um). Its port buffer ``input2122`` sits beside the pin; the
NOR2 that forms ``out_free = !output_valid | precoder_ready`` and the AO21 that makes the output register's load
enable sit 42 um further west, at (148.8, 54.5 um), with the rest of the normalizer's control. The load enable
(one BUFx10, 49 loads) drives 7 loads near the driver and 41 of the ``precoder_data`` input muxes, which sit beside
the east pins that their registers drive, 33 to 41 um away; its farthest load takes 115 ps.

What put the buffers there. Both hold buffers were already in the database after the clock tree repair
(``5_2_cts_repair.odb`` of the run of 5e4180c, where ``hold8097`` is the port's only load), not from the second
hold repair at global route as the first-pass record supposed. The NOR2 input also feeds
the short paths into ``output_valid`` and ``precoder_last``, which at FF need about 47 ps of path: their capture
clock arrives 31.7 ps after the mean arrival from which the port budget counts, plus 10 ps of uncertainty and 5 ps
of hold time. Without buffers that path has about 53 ps, so sign-off would pass it by about 6 ps, but the repair
stages add the flow's 20 ps input hold margin and the route margin of 8 ps. ``repair_timing -hold`` then puts a
buffer on the driver of the path that is nearest the start and whose loads leave room in setup, and it weighs the
room by the load with the most setup slack. This was read in a public copy of OpenROAD's ``RepairHold`` source,
where the setup slacks of the chosen loads are merged by their maximum and a buffer is backed out only when the
design's worst setup slack falls below the setup margin given to the hold repair (0 in this flow); the installed
binary's source was not read, but the placement of the buffers fits it. The branch into ``precoder_last`` had that
room, so the whole trunk was delayed, the setup-critical branch with it. The stage logs of the second pass show the
cost:

- clock tree repair: setup +57.9 ps after the setup repair, +33.8 ps after the hold repair;
- global route: +14.6 ps after the first hold repair, -5.7 ps after the second, on the same path with the same two
  buffers on its trunk (the drop there, 20 ps on global-route parasitics, was not traced further).

The first pass had three buffers on the same trunk (``hold9098``, ``hold8275``, ``hold9099``, 70 ps at SS) and
ended at +28.0 ps on the same paths.

What the input hold margin is for. The 20 ps were set from release 1.0, whose inputs lost 16 to 19 ps of hold from
global route to extraction (run of 2cf78ab). The derivative's inputs were measured the same way on the second pass:
in a throwaway OpenROAD session the database after global route was read back with its routing guides
(``read_guides``, ``estimate_parasitics -global_routing``) at FF without the margin, and each input's worst hold
slack (``find_timing_paths -from`` the port) was compared with the same figure on the extracted final database.
``precoder_ready`` went from +23.0 ps to +40.2 ps, and the report inputs gained 15 to 19 ps. The APB inputs lost up
to 4.7 ps and the scan inputs up to 22.9 ps (``scan_in[5]``), so the margin stays for them.

Fix
---

Two changes, both level settings, so that release 1.0's stages run the same commands as before:

- ``hold_free_ports`` (``flow/settings.tcl``, empty for release 1.0; ``{precoder_ready}`` for the derivative). The
  hold repairs of the clock tree repair, global route and ECO stages go through ``repair_hold`` in
  ``flow/stage.tcl``, which holds the port's net and its port buffer's output net ``dont_touch`` while
  ``repair_timing -hold`` runs. The repair then puts its delay on the branches that need it, behind the NOR2. The
  procedure fails when a listed name is not an input port or does not drive exactly one port buffer, and was seen
  to fail on ``precoder_data[0]`` (``hold_free_ports: precoder_data[0] is not an input port``).
- The derivative's func SDC gives ``precoder_ready`` no flow margin on input hold in the repair stages (the other
  inputs keep 20 ps), since extraction gave this input's hold 17 ps back in the second pass. The ECO stage repairs
  hold on extracted parasitics in any case, and sign-off reads the SDC without any flow margin.

The select net was left as it is: with the trunk free of hold buffers the path has room (below), and buffering the
load enable by cluster would need a stage of its own to find a net that synthesis names anew in every run.

Result
------

The development run repeated the derivative's flow from the clock tree repair with these changes (commit b011107,
``make d16`` at 6 threads). Placement and the clock tree are those of the second pass.

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, hold at FF)
     - Second pass (5e4180c)
     - This run (b011107)
   * - clock tree repair: after setup repair, after hold repair
     - +57.9, +33.8 ps
     - +57.9, +57.9 ps
   * - clock tree repair, legalized
     - +36.2 ps, +8.7 ps
     - +60.2 ps, +8.7 ps
   * - global route: after first, after second hold repair
     - +14.6, -5.7 ps
     - +39.5, +41.2 ps
   * - ECO stage, extracted, ``func``
     - +14.56 ps, +3.14 ps
     - +66.86 ps, +3.32 ps
   * - ECO stage, extracted, ``shift``
     - +716.25 ps, +3.14 ps
     - +716.36 ps, +3.32 ps
   * - hold buffers, standard cells in the netlist
     - 1,482, 70,539
     - 1,480, 70,537

The ECO stage found nothing to repair in either mode. ``precoder_ready`` now reaches the NOR2 through its port
buffer alone, and the one hold buffer of that input (``hold8919``, 12.7 ps at FF) sits behind the NOR2 on the branch
into ``output_valid``. At FF the input's worst hold is +12.2 ps, into ``precoder_last``, a path without a buffer.
Its setup at SS is now +67.4 ps (``precoder_data[35]``), and the design's worst setup path is again inside the
unpacker, as in release 1.x::

   Startpoint: u_unpacker.u_parser.state[2]_reg
   Endpoint: u_unpacker.u_parser.walk_bits[29]_reg
                                 66.9   slack (MET)

   Startpoint: precoder_ready (input port clocked by clk)
   Endpoint: u_normalizer.precoder_data[35]_reg
                         500.0  874.7 v input external delay
        1    8.8   29.2   13.2  887.9 v precoder_ready (in)
        5   11.0   37.9   47.6  935.5 v input2122/Y (BUFx4_ASAP7_75t_L)
       22   21.6  104.8   85.1 1020.7 v _092115_/Y (OA21x2_ASAP7_75t_L)
       29   17.2   86.6   82.2 1102.8 v place1126/Y (BUFx2_ASAP7_75t_L)
        1    1.2   21.9   81.3 1184.1 v _092207_/Y (OA211x2_ASAP7_75t_L)
        1    0.6   16.7   27.3 1211.4 v _092208_/Y (AO21x1_ASAP7_75t_L)
                   16.7    0.0 1211.5 v u_normalizer.precoder_data[35]_reg/D (SDFHx1_ASAP7_75t_L)
                                 67.4   slack (MET)

The load enable still reaches the east column through a long net (82 ps to the farthest OA211 here), but with
67 ps of slack it no longer sets the design's margin.

Release 1.0's commands did not change: its clock tree repair stage, rerun with the new ``flow/stage.tcl`` on its
development database at 8 threads, wrote a ``5_2_cts_repair.odb`` identical byte for byte to that of the release
run of 5e4180c.

Hold at FF by class
-------------------

``scripts/hold_classes.tcl`` sorts every endpoint below 40 ps of hold at FF by the class of its worst path, on the
extracted final database (``env FLOW_DIR=build/cjt_reconstructor16/flow
LEVEL_SETTINGS=cjt_reconstructor16/settings.tcl MODE=func openroad -exit scripts/hold_classes.tcl``, and
``MODE=shift``). The ``func`` figures of this run (``shift`` gives the same worst paths and counts within 2)::

   class                     <40    <20    <10     <5   worst ps  worst path
   input port                 56      3      0      0      12.23  precoder_ready -> u_normalizer.precoder_last_reg/D
   output port                 0      0      0      0          -
   SRAM input                498    205      6      1       3.32  u_basis_builder.table_write_enable[2]_reg/QN -> u_basis_builder.g_table[2].u_table.u_macro/wen_in
   scan input               6746   4757     11      0       8.73  u_normalizer.beat[38]_reg/QN -> u_normalizer.beat[46]_reg/SI
   register to register     2782   1083     26      0       7.03  u_datapath.lanes[2].term_lane.active_first[16]_reg/QN -> u_datapath.lanes[2].term_lane.theta_amp[2]_reg/D

On the second pass the same script gave input ports +25.2 ps (``scan_in[3]``), SRAM inputs +3.14 ps on the same
pin, scan inputs +8.69 ps on the same hop and registers +7.20 ps.

What limits each class:

- SRAM inputs. The SRAM views ask 50 ps of hold at every corner, and the write clock of each basis table passes its
  own clock gate (``u_write_gate``, an ICGx4) and arrives 21.7 ps after the clock of ``table_write_enable``, which
  comes through the basis builder's gate. The repairs at global route leave 8 ps, and routing and extraction take
  about 5 of them. The pin carries two hold buffers. The 50 ps hold figure sets this class, so 498 SRAM pins lie below
  40 ps.
- Registers. The worst pairs cross between two clock gates of one lane (``active_gate`` to ``theta_gate`` here,
  ``lookup_gate`` to ``sign_gate`` in the second pass) with one gate or none between the flip-flops. Their clocks
  arrive 40 ps apart at FF here (22 ps in the second pass), of which reconvergence gives back 16 ps. The gate
  balance stage holds each gated group within 6 ps of the ungated mean at SS, not at FF.
- Scan inputs. A hop from ``QN`` straight to ``SI`` between two leaves of the readout gate, whose clocks arrive 32 ps
  apart; the hop has no buffer, and its 8.7 ps lie above the repair margin.
- Input ports. The input budgets count from the mean clock arrival, so every input keeps at least the repair
  margin. ``precoder_ready`` is the worst now that its branches carry the repair (+12.2 ps).

No class had a cause that a flow change could remove without a cost elsewhere. The SRAM class would need a smaller
hold figure in the SRAM view or the write gate moved onto the enable's clock branch, which changes release 1.1's RTL
structure, so it was left as it is. The final hold at FF is +3.32 ps, against +3.14 ps in the second pass.

Record and release bars
-----------------------

``make d16-signoff`` now passes ``--release`` to the derivative when make is given ``RELEASE=1``, as release 1.0's
and release 1.1's rules do. The first attempt to rewrite the derivative's rows, ``make d16-signoff
SIGNOFF_ARGS=--record RELEASE=1``, was refused before any check ran::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make d16-signoff SIGNOFF_ARGS=--record`` on the development run then gave SIGNOFF PASS with 28 checks passed
(``goals`` among them, with the die area of 27,143.5 um\ :sup:`2` against 27,144) and wrote 16 figures into
``runs/signoff.csv`` (commit 481eef1). Five changed: setup slack 0.01456 to 0.066856 ns, hold slack 0.003141 to
0.003319 ns, cell area 9,561.55 to 9,561.40 um\ :sup:`2`, power 41.1278 to 41.1213 mW and wire length 295,213 to
295,045 um. Every project check passed on the same database: the scan shift simulation through all eight chains,
the four-state simulation, the SLVT share (0%), the outline (47.35% over the free core), the clock tree (``clk``
skew 30.8 ps at SS and 21.5 ps at FF), throughput (16 lanes, 5,014 cycles), the abstract's keep-out, and the flat
parent of two instances at FF (worst hold 3.3 ps in ``func`` and ``shift``, as in the block alone).

DRC sample
----------

signoff's ``drc`` check runs the deck on a draw of the die's 10 um windows: 56 of the derivative's 280. Ten further
draws were run on the development layout (``signoff run signoff/cjt_reconstructor16.toml --only drc --seed N
--out build/signoff/d16-drc-seedN``, N = 1 to 10). Each passed with no marker outside the 19 rules that stock
blocks also break (37,241 to 40,300 such markers a draw). ``scripts/drc_windows.py`` places every drawn window on
the die by the gate shapes in its file and counts them::

   drc_windows: build/signoff/cjt_reconstructor16: 56 windows, 56 not judged before, 56 judged so far
   drc_windows: build/signoff/d16-drc-seed1: 56 windows, 37 not judged before, 93 judged so far
   ...
   drc_windows: build/signoff/d16-drc-seed10: 56 windows, 1 not judged before, 188 judged so far
   drc_windows: map of the die, north up, '#' judged and '.' never judged, 10 um squares
     ...............#....
     ...###.....#.##.....
     ..#######..#.#######
     .######.#..#.#######
     ################.##.
     .###############....
     ..##############..#.
     ################..##
     .###############.###
     ################..##
     .#.###########.#.##.
     .##########.####.##.
     .#########....##.##.
     .##...##.......#....
   drc_windows: 188 of 280 windows judged in 11 draws, 92 never judged

The draw weights each window by its signal wires, so later draws add few new windows. The 92 never judged lie in
the north row of basis tables, over the east column of subband buffers and the keep-out, and along the west and
south edges. The script was seen to fail when given release 1.0's die for the derivative's draw (``the report
counts 280 windows, the die 266``).

Running four draws at once oversubscribed the machine (each draw runs its windows in parallel), which slowed but
did not change the release run beside them.

Release run
-----------

``make signoff THREADS=8 RELEASE=1`` from a clean clone of commit 481eef1, whose checkout had the locked files
beside it, exited 0 after 135 minutes (09:46 to 12:01). It shared the machine with the DRC draws above for its
first 20 minutes and with a CI run, which slowed it against the 102 minutes of the run of 5e4180c. Every level was
signed off under the release bars, and every project check passed on each::

   SIGNOFF PASS cjt_reconstructor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cjt_reconstructor16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cjt_reconstructor_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 passed ``lock`` and ``record`` (setup +44.66 ps, hold +5.03 ps, 59,488 placed cells), and release 1.1
passed ``frozen``, ``goals`` and ``record`` (+44.65 ps, +5.03 ps, 59,549 cells), so release 1.0's database rebuilt
exactly with the new ``flow/stage.tcl``. The derivative passed ``goals`` with its die area and ``record``: every one
of its 95 figures in ``report.json`` equals the development run's but the RTL simulation time, and its final DEF,
netlist and SPEF equal the development run's line for line (headers aside), so the DRC draws above were made on the
release geometry.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (5e4180c)
     - Release run (481eef1)
   * - Setup at SS, ``func``
     - +14.6 ps (TT +124.6, FF +182.7)
     - +66.9 ps (TT +172.7, FF +218.1)
   * - Hold at FF, ``func`` and ``shift``
     - +3.1 ps (SS +29.3, TT +16.0)
     - +3.3 ps (SS +29.2, TT +15.9)
   * - Placed cells, hold buffers
     - 70,539, 1,482
     - 70,537, 1,480
   * - Clock skew, latency at SS, clock-pin slew, port skew (signoff)
     - 30.0, 351.8, 34.3, 11.5 ps
     - 29.2, 351.7, 33.9, 12.4 ps
   * - ``clk`` skew in the clock tree check, SS and FF
     - 31.2, 22.0 ps
     - 30.8, 21.5 ps
   * - Flat parent of two instances, hold at FF
     - +3.1 ps
     - +3.3 ps
   * - Utilization, wire length
     - 46.9%, 295,213 um
     - 46.9%, 295,045 um
   * - DRC windows judged
     - 56 of 280
     - 56 of 280 in the run, 188 over eleven draws
   * - Static IR drop, power at TT (estimates)
     - 0.95%, 41.1 mW
     - 0.95%, 41.1 mW

Not judged: the 92 DRC windows that no draw picked, power and IR drop beyond their estimates on typical-only SRAM
views, and the SRAM paths beyond their typical views with a 10% derate.
