# Iskar-CJT reconstructor

`cjt_reconstructor` is the coherent joint-transmission Type II CSI reconstructor of a massive-MIMO baseband SoC.
It takes one UE's multi-TRP Type II report on a 64-bit stream and produces one concatenated, jointly normalized
precoder for up to four TRPs of 32 ports, two layers and 19 subbands, as 12-bit I/Q on a second 64-bit stream. It
is hardened flat on ASAP7 at 1.0 GHz with eight SRAM macros. The SoC carries two instances. A SoC that needs the
16-lane throughput uses the derivative `cjt_reconstructor16` instead, a separate hard block described below.

![Routed layout, 12 lanes](doc/images/final.png)

Cells and macros of release 1.1 (release run of commit 6a40c7f, drawn by `flow/layout_image.py`): report queues on
the west edge, basis tables along the north edge, subband buffers in the east column, the keep-out hatched in the
northeast corner. Wires are not drawn.

## Status

**APB reset bound, every level (commit c64d8ac).** The func SDC bounds the wire from `apb_presetn` to the core's own
reset synchronizer (`u_apb_regs.u_core_apb_reset`, on `clk`) to one `clk` period, as it bounds `rst_n`'s, and keeps
10 ns only to the APB domain's synchronizer. The hand-off SDCs carry the same bound. The release run, `make signoff
THREADS=8 RELEASE=1` from a clean clone of commit 08e838b, rebuilt releases 1.0, 1.1 and 1.2 and the derivative with
it. On each final database the path to the core's first stage has +922.1 to +926.2 ps of slack at SS against the new
bound, so no layout changed and no ECO was needed (run record APB reset bound to the core's synchronizer). The four
levels came out as in the release run of 5a7401d. Every project check passed on each, and signoff passed 28 checks
on each level (29 on release 1.1) but failed `record` on the count of SDC exceptions alone (15 against the recorded
14, since the SDC has one bound more). `signoff run --record --only exceptions` on those databases renewed that row
of each level in `runs/signoff.csv` (commit 032e1c8), and `signoff run --release` on the same databases then gave
SIGNOFF PASS on all four: 29 checks passed on release 1.0, the derivative and release 1.2 and 30 on release 1.1,
`lock` and `record` among them on each and `frozen` on release 1.1. No release run has been made from a clean clone
of the commit with the renewed rows. In the same release run, release 1.3's ECO stage stopped its flow on 20
max-slew violations at FF, all loads of one placement buffer's net, and make exited with its error status after
21,655 s. Commit 4ce55b5 lets the ECO stage split such a net, and release 1.3 was then finished and signed off from
that run's detailed-route database (next paragraph): its path to the core's first stage has +741.7 ps against
833 ps at SS. CI (`.ci/run`, empty HOME) on a clean clone of 42f9b9c exited 0 in 1,421 s, and on 4ce55b5 in
1,466 s beside release 1.3's ECO stage and sign-off.

**Release 1.3 (1.2 GHz grade), SIGNOFF PASS under the release bars.** Release 1.3 is release 1.2's design closed
with `clk` at 0.833 ns in release 1.2's abstract (section Release 1.3 below). Its layout with release 1.2's pins was
built by the release run of 08e838b through detailed routing (the global route of dff1108 repeated exactly; no
router violation). `make rel13-signoff SIGNOFF_ARGS=--record` at commit 4ce55b5 then ran the ECO stage, final stage, GDS, views,
sign-off and project checks on that database in the development build. One ECO round moved 61 of the 91 loads of
the slow net to a copy of its `BUFx10` and repaired hold, with no slew violation left. `signoff run
signoff/cjt_reconstructor_rel13.toml --record` gave SIGNOFF PASS with 28 checks passed and renewed release 1.3's rows
of `runs/signoff.csv`, and `--release` on the same database SIGNOFF PASS with 29, `lock`, `goals` and `record`
among them: setup +13.2 ps at SS, hold +10.2 ps at FF, 41.99 mW, IR drop 2.66% at the strap ends. Every project
check passed, among them the abstract check (the LEF equals release 1.2's) and the clock tree check (clk skew 45.5 ps
at SS, 27.1 ps at FF). The first full run of 220a2af, whose pins the pin placer had moved, had failed both; its
four-state failure was fixed in 82b986b with an identical netlist. The release run of release 1.3, `make
rel13-signoff RELEASE=1` from a clean clone of commit ca34890 with the locked files beside it, then built the level
from its sources and exited 0 in 8,795 s. Synthesis, placement, the tree and global route repeated the release run
of 08e838b (netlists and DEFs equal), the final DEF and the layout picture equal those of the development build
byte for byte, `signoff run --release` gave SIGNOFF PASS with 29 checks passed (`record` 18 of 18 against the rows
of 4ce55b5's run), and every project check passed. Nothing of release 1.3 is open, and `signoff/pending` does not
exist. Not run: a release run of all five levels from one clean clone since 08e838b; the later commits touch the
other levels only through the ECO stage's split step and the renewed `exceptions` rows. Releases 1.0, 1.1 and 1.2 and
the derivative are unchanged in their settings and stage behaviour; the shared scripts that release 1.3 changed keep
their old behaviour where a level does not set the new values, and the ECO stage's split of slow nets found nothing
to split in any other level's repair session of the release run of 08e838b.

**Release 1.2, SIGNOFF PASS under the release bars.** The release run, `make signoff THREADS=8 RELEASE=1` from a
clean clone of commit 5a7401d with the locked files beside it, built all four levels from their sources and exited 0
in 133 minutes. `signoff run signoff/cjt_reconstructor_rel12.toml --release` gave SIGNOFF PASS with 29 checks
passed, `lock`, `goals` and `record` among them, while `frozen`, `antenna` (ASAP7 has no antenna rules), `rebuilt`,
`levels` and `faults` had nothing to judge. Its `ir` check fed each rail at the 27 ends of its M9 straps, as the SoC
does (Specification, section Power grid), and read 2.32%. Every project check passed on the level, and `make
rel12-outline-fails` saw release 1.2's outline check fail on release 1.1's layout, as it must. `record` compares 18
figures with the rows that commit f171709 took from the development run of commit 282390c, so the release run
repeated that run. The release run of 44cc416, before the feed was set, gave the same verdicts with the whole M9
pins fed (0.86%), and on its database the layout picture is identical byte for byte to `doc/images/rel12_final.png`,
and `scripts/cell_kinds.tcl` and `scripts/hold_classes.tcl` give the figures of section Release 1.2. Nothing is
open, and `signoff/pending` does not exist. Release 1.2's commits from 68f40f3 on also change shared flow scripts
and make rules. Each new step is a level setting that is off for releases 1.0 and 1.1 and the derivative, and the
release run rebuilt every level with them. Later commits than 5a7401d change documents, records and the report
scripts that make does not run (`scripts/drc_windows.py`).

**Release 1.1, SIGNOFF PASS.** Releases 1.0 and 1.1 keep their RTL, benches, settings and stage behaviour, and their
func SDC differs from the released one by the APB reset bound above. The work on the derivative changed shared make rules, check scripts and one stage procedure: the
hold repairs now run through `repair_hold` in `flow/stage.tcl`, which leaves alone the inputs that a level lists in
`hold_free_ports`, a list that is empty for release 1.0. The release run of commit 5a7401d rebuilt release 1.0 from
synthesis to GDS and views and signed it off under the release bars (SIGNOFF PASS, 29 checks passed, `lock` and
`record` among them), then made release 1.1's ECO on its database and signed that off (SIGNOFF PASS, 30 checks
passed, `frozen`, `goals` and `record` among them, so release 1.0's database rebuilt exactly). The project's checks
passed on both. The same run signed off the derivative under the release bars (section Derivative below). The
release runs of commits 44cc416 and 481eef1 had given the same verdicts, and the figures below equal
those of release 1.1's own release run of commit 6a40c7f and of the run of 5e4180c.

Release 1.1 refuses APB writes with `apb_pprot[0]` = 0 (`apb_pslverr` = 1, no effect) and is otherwise release 1.0.
It is made as an ECO on release 1.0's final database: the RTL and bench changes are patches in `eco/`, and
`eco/eco1.tcl` copies the fan-in cones of the 22 changed registers from the resynthesized patched RTL into the routed
database. The release note (doc/release-1.1) lists the views and what was and was not run, and the run record
Release 1.1 ECO (runs/eco1) gives the changes.

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Lanes | 12 to 16, nearest 51,000 placed cells | 12 | 12 |
| Cycles per full report, sustained | 8,200 (12 lanes) | 7,296 | 7,296 |
| Placed cells (signoff's count) | about 51,000 (estimate), at most 102,000 | 59,549 | 59,488 |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least 0 | +44.7 ps (TT +159.5, FF +214.9) | +44.7 ps |
| Hold, 10 ps uncertainty | slack at least 0 | +5.0 ps at FF (SS +19.5, TT +11.9) | +5.0 ps at FF (SS +19.3) |
| ECO cells added, removed, moved, resized | at most 200, 100, 0, 10 (goals) | 153, 92, 0, 0 | - |
| Nets rerouted by the ECO | at most 450 (goal) | 381 | - |
| `[frozen]` ports, pins, pin order, outline, placement, clock tree | unchanged, removed cells listed | passes | - |
| `clk` skew, `scripts/clock_tree.tcl` | 50 ps at SS, 30 ps at FF | 34.7 ps, 22.7 ps | 34.7 ps, 22.7 ps |
| Clock skew, latency at SS, clock-pin slew, port skew | signoff `clocks` | 31.0 ps, 343.1 ps, 25.4 ps, 13.3 ps | 31.0 ps, 343.0 ps, 25.4 ps, 13.3 ps |
| Flat parent of two instances, hold at FF | at least 0 in every class | +5.0 ps (func and shift) | +5.0 ps |
| Die area, utilization | at most 24,177 um2; 45% at freeze | 24,176.5 um2 | 24,176.5 um2; 46.8% routed |
| SLVT share | at most 32% | 0% | 0% |
| Router violations, DRC | none | 0, 0 markers judged (54 of 266 windows) | 0, 0 |
| Static IR drop | 3% per rail | 0.84% (5.9 mV), an estimate | 0.84% |
| Power, workload at TT | none set | 38.2 mW (estimate) | 38.2 mW |
| Coverage, lines and branches | 90% | 99.6%, 98.2% | 99.6%, 98.2% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% | 93.3%, 95.0% |

Known limits of release 1.x, though no check fails on them:

- Power and IR drop are estimates: the SRAM views are typical only, and the SRAM power includes the specification's
  assumed 1.5 mW per macro. Paths through the SRAMs are timed on those typical views with a 10% derate.
- The DRC check judges a sample of the die's windows, 54 of 266 at the default draw (and, on release 1.0's layout,
  54 at each of four more seeds); windows that no draw picked were not run.
- Hold at FF is +5.0 ps. The flat parent reads the same inside the block, with the SDC's BUFx4 standing in for the
  SoC's clock driver; input-port hold depends on where the parent's clock arrives against the block's mean.
- In release 1.1, hold to the 22 changed APB registers at FF is 21.9 ps against 31.2 ps in release 1.0, because the
  copied cones carry none of the hold buffers of the old D nets and the ECO stage repairs only below 0.
- The `[frozen]` exception list names the 92 removed cells of release 1.0's database; it holds while release 1.0
  rebuilds exactly, which it does at 8 threads.
- Release 1.x's ECO stage times `shift` with the committed SDC, so its own `shift` figures leave out the flip-flops
  behind clock gates; signoff and the hand-off reports time them.
- Of release 1.0's 1,010 hold buffers, 450 serve input ports (about 176 of them from the flow's 20 ps input hold
  margin), 273 the SRAM inputs and 269 paths between registers.
- The resizer gives every constant input its own tie cell (3,954 in all), the largest single layout addition.
- `rtl` proves every compare point but one, `u_unpacker.u_parser.too_many`, which rests on 20,000 random cycles.
- Signoff's `ir` check of releases 1.0 and 1.1 feeds each rail along its whole M9 pins, which is gentler than the
  SoC's feed at the strap ends (Specification, section Power grid). Their sign-off configurations were left as
  released. A trial with release 1.0's 32 strap ends a rail (`scripts/strap_ends.tcl`, a configuration copy that was
  not committed, `signoff run --only power,ir` on the release run of 44cc416) read 2.27% on VDD and 2.43% on VSS,
  within 3%.
- One mutant survivor in release 1.1's draw (the unpacker's clock-gate enable held at 1) changes no output
  (runs/mutants); release 1.0's draw has three.
- The Liberty models' SRAM arcs rest on the typical views.
- Until commit 2cb8356 the throughput check of release 1.0 read the newest workload log under `build/signoff` of any
  level. In a whole `make signoff` that was its own, since release 1.1 is signed off later, but the check run alone
  after it read release 1.1's (the same 7,296 cycles). It now reads its own level's log.

## Release 1.2 (60% outline, tie cells and power recovered)

![Routed layout, release 1.2](doc/images/rel12_final.png)

Cells and macros of release 1.2 (development run of commit 282390c, whose picture the release run of 44cc416
repeated byte for byte), drawn as above.

Release 1.2 is release 1.1's design in a smaller footprint. The cell is still `cjt_reconstructor`, and the RTL,
function, ID value, ports, clocks, modes, corners, port budgets, pin sides, keep-out, SRAMs and eight scan chains
are release 1.1's. The outline and the pin positions change, so a SoC takes release 1.2 as a new abstract of the
same cell. The die is 156.276 x 112.860 um against release 1.1's 183.114 x 132.030 um. The level builds in
`build/rel12` from release 1.1's sources (the locked RTL and benches with the patches in `eco/`), with its settings,
design description and make rules in `rel12/`. The specification's section Release 1.2 derives the outline and the
goals below.

Synthesis flattens the design before the logic is mapped, so the constants that release 1.x kept as inputs of its
adders are absorbed into the logic. The outline follows the specification's outline rule at 60% utilization instead
of 45%. The constants that remain (SRAM pins, fixed flip-flop inputs and constant output ports) are shared after
global placement by `flow/tie_share.tcl`, which takes the layout from release 1.1's 3,954 tie cells to 221. RVT
joins the layout's libraries, and at global route `repair_timing -recover_power` swaps and downsizes cells on paths
with slack, after which `repair_design` restores the slew limits and setup is repaired back to 25 ps. The clock tree
puts BUFx6f at the sink clusters in place of BUFx12 and adds no dummy loads. Most of the power saved comes from it,
since signoff reads 4.20 mW for the clock network against release 1.1's 5.41 mW. The ECO stage repairs hold below
the level's goal of 5 ps as well. The run record Release 1.2: outline, tie cells and power recovery (runs/rel12)
gives the trials, the faults found on the way and a before-and-after table. The placed picture is
`doc/images/rel12_placed.png`.

| Target | Limit or goal | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Die area | at most 17,638 um2 (goal) | 17,637.3 um2 | 24,176.5 um2 |
| Power, workload at TT | at most 37.3 mW (goal) | 37.02 mW (estimate) | 38.25 mW (estimate) |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least +25 ps (goal) | +40.2 ps (TT +168.0, FF +225.0) | +44.7 ps |
| Hold, 10 ps uncertainty | slack at least +5.0 ps (goal) | +10.0 ps at FF (SS +31.6, TT +17.3) | +5.0 ps at FF |
| Placed cells (signoff's count) | at most 55,816 (goal) | 54,803 | 59,549 |
| Tie cells, `scripts/cell_kinds.tcl` | 400 (aim) | 221 | 3,954 |
| `clk` skew, `scripts/clock_tree.tcl` | 50 ps at SS, 30 ps at FF | 31.0 ps, 21.5 ps | 34.7 ps, 22.7 ps |
| SLVT share | at most 32% | 0% (2 cells, RVT 12.6%) | 0% |
| Static IR drop, signoff | 3% per rail | 2.32% (16.3 mV) at the strap ends, an estimate | 0.84% (5.9 mV) over whole pins, an estimate |
| Utilization | 60% at floorplan (45% for release 1.1) | 60.04% at floorplan, 60.6% routed | 46.8% routed |
| Wire length | none set | 257,511 um | 253,379 um |

Every release 1.2 figure comes from the development run of 282390c, and the release run of 44cc416 gave the same
(its `record` check, the picture, the tie cells and the hold classes). The `clk` skew and the SLVT share are those of
the project checks (`build/rel12/checks/logs`), the tie cells those of `scripts/cell_kinds.tcl` on the final
database, the utilization at floorplan that of the floorplan stage, and the rest signoff's
(`build/signoff/cjt_reconstructor_rel12/report.json`). The function figures are release 1.1's: 7,296 cycles per
full report with 12 lanes, 99.6% of lines and 98.2% of branches covered, and 96.7% of mutants caught (100% of
control mutants). Release 1.1's column is that of its release run (section Status), except the power to two
decimals and the wire length, which come from the release run of 481eef1 (runs/rel12, section Baseline).

Release 1.2 has make targets of its own, and its flow runs at 8 threads:

| Target | Action |
|---|---|
| `make rel12-src` | copies the locked RTL and benches to `build/rel12/src` and applies release 1.1's patches |
| `make rel12-synth`, `make rel12-place` | synthesis, and the flow through detailed placement |
| `make rel12-check-floorplan`, `make rel12-early` | the floorplan check and `signoff run --early` on the placed database |
| `make rel12` | the layout, GDS and views in `build/rel12/views/` |
| `make rel12-signoff` | `signoff run signoff/cjt_reconstructor_rel12.toml` and the project checks |
| `make rel12-checks` | the project checks alone |
| `make rel12-congestion` | routing demand at global route from the guides (`scripts/congestion_map.py`) |
| `make rel12-outline-fails` | release 1.2's outline check on release 1.1's layout, which must fail |

Known limits of release 1.2:

- Power and IR drop are estimates on the typical-only SRAM views and the specification's assumed 1.5 mW per macro,
  as for release 1.x. The project's own estimate in `power_TT.txt` of the views reads 36.08 mW, and its IR drop
  with the supply fed at the strap ends reads 14.8 mV on VSS (2.11%). Signoff's figures are the ones judged.
- Release 1.2's sign-off configuration feeds each rail at the 27 ends of its M9 straps, as the SoC does
  (Specification, section Power grid), since commit 5a7401d, and its release run read 2.32%. The development run of
  282390c and the release run of 44cc416 judged the drop with the whole M9 pins fed and read 0.86% (runs/rel12,
  section Register power and IR drop).
- Signoff's DRC check judges 39 of the die's 192 windows a draw. Five draws on the layout of the development run of
  282390c (the run's own and seeds 1 to 4) judged 109 windows with no marker outside the rules that stock blocks
  break. Nine draws on the equal layout of the release run of 5a7401d (its own and seeds 1 to 8) judged 141, and 51
  were never judged (runs/rel12, section DRC draws).
- Hold at FF is +10.0 ps between registers, +10.2 ps on SRAM inputs and scan inputs and +27.7 ps on input ports
  (`scripts/hold_classes.tcl`). The flat parent of two instances reads +9.0 ps at FF in both modes.
- Nothing was measured on silicon.

## Release 1.3 (1.2 GHz grade)

![Routed layout, release 1.3, pins fixed](doc/images/rel13_final.png)

Cells and macros of release 1.3 (release run of commit ca34890; the same picture, byte for byte, as the run of
4ce55b5 on the detailed-route database of the release run of 08e838b), drawn as above.

Release 1.3 is release 1.2's design closed with `clk` at 0.833 ns (1/1.2 GHz rounded down) in `func` at SS, with
release 1.2's outline, macro places, keep-out, M9 straps and pins.
The level builds in `build/rel13` from release 1.1's sources with four RTL patches of its own in `rel13/`: the power
accumulator's squares over three cycles, the report parser's field readiness, the precoder output stage (with
`precoder_valid` from a register) and the report framing. `rel13/settings.tcl` sources release 1.2's settings and
adds the grade's. The func SDC takes the period from `clk_period_ps`, which the level's settings and its sign-off
configuration set to 833. The specification's section Release 1.3 and the run record Release 1.3 (runs/rel13) give
the baseline that decided the RTL changes, the trials and the runs.

| Target | Limit or goal | Release 1.3 (release run of ca34890) |
|---|---|---|
| Setup at SS, 0.833 ns, ports included | at least 0 | +13.2 ps (TT +91.3, FF +128.2) |
| Hold at FF | at least +5.0 ps (goal) | +10.2 ps (SS +32.1, TT +18.7) |
| Die area and abstract | at most 17,638 um2; release 1.2's LEF | 17,637.3 um2; LEF equal to release 1.2's (`make rel13-abstract`) |
| SLVT share | at most 32% | 0.07% (39 of 55,805 cells; RVT 11.9%) |
| Power, workload at TT | at most 45.0 mW (goal) | 41.99 mW (estimate) |
| Static IR drop at the strap ends | 3% per rail | 2.66% (18.6 mV), an estimate |
| Latency, table read to accumulator | at most 16 cycles | 14, 15 for a two-pass port (`a_port_latency` held in every run) |
| Cycles per full report | at most 8,200 | 7,296 |
| Max slew, capacitance | Liberty's limits | worst slew 289.1 ps at FF against 320 ps, after the ECO's split of one net |
| `clk` skew, `scripts/clock_tree.tcl` | 50 ps at SS, 30 ps at FF | 45.5 ps, 27.1 ps |
| Clock skew, latency, port skew (signoff `clocks`) | signoff's bars | 42.9 ps, 310.7 ps, 23.9 ps (passes) |
| Flat parent of two instances, hold at FF | at least 0 | +9.2 ps (func and shift) |
| Path from `apb_presetn` to the core's first stage | one `clk` period, 833 ps | +741.7 ps at SS (`make reset-path-rel13`) |
| Coverage, mutants | 90%; 85% and 70% | 99.6% lines, 98.3% branches; 96.7%, 100% |

Every figure of the table comes from `build/signoff/cjt_reconstructor_rel13/report.json` of `make rel13-signoff
SIGNOFF_ARGS=--record` at commit 4ce55b5, except the skew (`build/rel13/checks/logs/clock_tree_*.log`), the SLVT
share (`slvt_share.log`), the flat parent (`build/rel13/checks/flat/logs/flat_parent_*.log`) and the reset path
(`reset_path_new.log`) of the same run; the run record Release 1.3 quotes them. The release run of ca34890 gave the
same signoff figures, the same clock tree, SLVT, flat-parent and reset-path lines, and the same final DEF. The first full run of 220a2af (pins
moved) read +9.3 ps of setup, a clk skew of 73.7 ps at SS and 42.07 mW (run record Release 1.3, section Before and
after). The placed picture is `doc/images/rel13_placed.png`.

Release 1.3 has make targets of its own, and its flow runs at 8 threads:

| Target | Action |
|---|---|
| `make rel13-src` | copies the locked RTL and benches to `build/rel13/src` and applies release 1.1's and release 1.3's patches |
| `make rel13-baseline` | times release 1.2's synthesis, placed and final databases at 0.833 ns (`scripts/speed_baseline.tcl`) |
| `make rel13-synth`, `make rel13-place`, `make rel13-global-route` | the flow through synthesis, placement, global route |
| `make rel13-placed-ir` | the workload at 0.833 ns on the placed netlist and the IR estimate fed at the strap ends |
| `make rel13-congestion`, `make rel13-check-floorplan`, `make rel13-early` | routing demand, floorplan check, early sign-off |
| `make rel13` | the layout, GDS and views in `build/rel13/views/` |
| `make rel13-signoff`, `make rel13-checks` | `signoff run signoff/cjt_reconstructor_rel13.toml` and the project checks; the checks alone |
| `make rel13-abstract` | the views' LEF against release 1.2's size, pins and pin shapes (`rel13/abstract_rel12.txt`) |
| `make rel13-abstract-fails`, `make rel13-slvt-bound-fails` | the abstract check on release 1.1's LEF and the stages' SLVT bound below the share, which must fail |

Found on the way, and listed as weaknesses:

- The flow's SLVT pass has never swapped a cell in releases 1.0 to 1.2 and the derivative: with SLVT barred in the
  first repair pass, the resizer leaves it out of the second. Release 1.3 repairs without Vt swaps first and then
  swaps (`slvt_repair_by_swap`). The other levels keep their order, and their SLVT share of 0% comes from it.
- The late gated clock groups (up to +37 ps after the gate balance) set the clk skew; the pass of release 1.2's gate
  balance cannot speed a late group, moving late gates up the tree made it worse, and ICGx4 did not help. With
  release 1.2's pins the skew is 45.5 ps at SS, 4.5 ps inside the target.
- The placed IR estimate (2.19%) has no clock tree; signoff's figure on the routed layout is 2.66%.
- The placement and tree stages still buffer on estimated wires, so a routed net can break the slew limit; the ECO
  stage then splits it (one net in release 1.3), at the cost of an ECO round's routing. The split's threshold, three
  quarters of the limit, was set from that one net and is not derived.
- Mutant draws on the changed modules (default and seeds 1 to 4) left 8 survivors in the changed files, among them
  the new `ready_7` comparison and the reset value of `precoder_last` (runs/rel13); no test was added, since the
  locked benches cannot change and a project bench does not count at a release.

## Derivative `cjt_reconstructor16` (16 lanes)

![Routed layout, 16 lanes](doc/images/d16_final.png)

Cells and macros of the derivative's release 1.0 (release run of commit 481eef1), drawn as above. The placed
picture is `doc/images/d16_placed.png`.

`cjt_reconstructor16` is release 1.1's design built with 16 term lanes, for the 16-lane bound of 6,400 cycles per
full report. It has release 1.1's ports, registers, privileged writes, clocks, modes, port budgets, pin sides,
keep-out, SRAMs and eight scan chains, and its ID register reads 0x434A5410. It is hardened as its own block with its
own outline, settings, sign-off configuration, locked limits and views, all named `cjt_reconstructor16`. Its
sources are made in `build/cjt_reconstructor16/src` from the locked RTL and benches, release 1.1's patches and the
derivative's own patches in `cjt_reconstructor16/`. The specification's section Derivative with 16 lanes derives
its outline (3,514 sites by 502 rows, a die of 194.076 x 139.860 um) from its first synthesis. The outline is fixed
in `cjt_reconstructor16/settings.tcl`, and its locked limits hold it as a die-area goal.

**Stage: release 1.0 of the derivative, SIGNOFF PASS under the release bars.** In the release run of commit 481eef1
(`make signoff THREADS=8 RELEASE=1` from a clean clone, with the locked files beside it), the derivative was built
at 6 threads from its sources to GDS and every view, beside release 1.0, and `signoff/cjt_reconstructor16.toml` ran
with `--release`: SIGNOFF PASS with 29 checks passed, `goals` (the die area) and `record` among them, and every
project check passed. The release runs of 44cc416 and 5a7401d gave the same verdicts, and their `record` checks
passed against the same rows. Nothing is open, and `signoff/pending` does not exist. The release note
(doc/release-16) lists the views and what was and was not run.

| Target | Limit | `cjt_reconstructor16` release 1.0 |
|---|---|---|
| Lanes | exactly 16 | 16 |
| Cycles per full report, sustained | 6,400 | 5,014 |
| Placed cells (signoff's count) | at most 102,000 | 70,537 (64,725 synthesized) |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least 0 | +66.9 ps (TT +172.7, FF +218.1) |
| Hold, 10 ps uncertainty, `func` and `shift` | slack at least 0 | +3.3 ps at FF (SS +29.2, TT +15.9) |
| Die area, utilization | at most 27,144 um2 (goal); 45% at freeze | 27,143.5 um2; 45.08% at floorplan, 46.9% routed |
| `clk` skew, `scripts/clock_tree.tcl` | 50 ps at SS, 30 ps at FF | 30.8 ps, 21.5 ps |
| Clock skew, latency at SS, clock-pin slew, port skew | signoff `clocks` | 29.2 ps, 351.7 ps, 33.9 ps, 12.4 ps |
| Flat parent of two instances, hold at FF | at least 0 in every class | +3.3 ps (func and shift) |
| Longest scan chain | `clk` flip-flops over seven chains | 955 flip-flops (6,684 on `clk`, 123 on `apb_pclk`) |
| SLVT share | at most 32% | 0% |
| Router violations, DRC | none | 0, 0 markers judged (56 of 280 windows; 188 over 11 draws) |
| Static IR drop | 3% per rail | 0.95% (6.6 mV), an estimate |
| Power, workload at TT | none set | 41.1 mW (estimate) |
| Coverage, lines and branches | 90% | 99.6%, 98.1% |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% |

Every figure in this table comes from the release run of 481eef1 (`build/signoff/cjt_reconstructor16/report.json`
and `build/cjt_reconstructor16/checks/logs`), except the 188 windows, which come from ten further DRC draws on the
development layout of commit b011107, whose geometry the release run repeated. The release run repeats that
development run, whose figures `runs/signoff.csv` records, exactly.

How it got there (runs/d16-placement, runs/d16-function, runs/d16-first-pass, runs/d16-release):

- Placed setup at SS was +95.7 ps with the lanes, tree and accumulator all above +200 ps, so the four-term quadrant
  sums and the wider lane array needed no floorplan or tree change.
- `+test=long_stall` drops `precoder_ready` in the last 16 read cycles of every subband's readout, logs each drop,
  matches the model and fails without such a drop (seen to fail with the window moved).
- The derivative's `shift` SDC holds `scan_enable` at the scan flip-flops' `SE` pins, so its ECO stage and sign-off
  time every flip-flop behind a clock gate in `shift`. The port then switches in `shift`, and the first pass failed
  signoff's `electrical` check on the unbuffered `scan_enable` port. The resize stage now buffers it (derivative
  only).
- The second pass ended at +14.6 ps of setup, on paths from `precoder_ready`. The hold repairs had put two buffers
  (74 ps) on the input's trunk, which feeds both short hold paths and the output registers' load enable, because
  `repair_timing -hold` weighs a buffer's setup cost by the load with the most setup slack. The derivative now
  lists the input in `hold_free_ports`, so the repairs leave its port net and port buffer output alone and delay
  the short branches, and its flow gives the input no margin on hold, since extraction gave 17 ps back. Setup rose to
  +66.9 ps and hold at FF to +3.3 ps. Release 1.0's list is empty, its commands are unchanged, and its clock tree
  repair database was identical byte for byte.

Known limits and weaknesses of the derivative:

- Hold at FF is +3.3 ps, on the write enable of a basis table, where the typical-only SRAM view asks 50 ps of hold
  and the table's write clock arrives 22 ps after the enable register's. Between registers it is +7.0 ps, on hops
  between two clock gates of a lane. The flat parent reads the same inside the block.
- `precoder_ready` has 13.1 ps of hold at FF (37.7 ps in release 1.1), since its trunk carries no hold buffers.
- Signoff's `ir` check feeds each rail along its whole M9 pins, as for release 1.x. A trial with the derivative's 34
  strap ends a rail, as for release 1.0, read 2.46% on VDD and 2.65% on VSS, within 3%.
- Power and IR drop are estimates on typical-only SRAM views, as for release 1.x. DRC judged 188 of the 280 windows
  over eleven draws; the 92 others (the north row of basis tables, the subband column, the keep-out and the west
  and south edges) were never run.
- One mutant survivor (the unpacker's clock-gate enable held at 1, the same as release 1.x's) rests on simulation
  of every output in every cycle, not on a proof (runs/d16-function).
- The flow's repair stages before the ECO stage time `func` only. `shift` hold on scan hops is repaired there in
  `func`, where the same hops are timed, and the ECO stage times and would repair `shift` with the derivative's SDC;
  it found nothing to repair.
- The load enable of the output registers still runs about 40 um from the normalizer's control to the east column
  beside the `precoder_data` pins (82 ps to its farthest load at SS). It no longer sets the margin, and was left
  unbuffered by cluster.

## Checks

The sign-off tool is the installed `signoff` command (version 1.6d), which this project needs and does not
contain. Release 1.0's configuration is `signoff/cjt_reconstructor.toml`, release 1.1's is
`signoff/cjt_reconstructor_eco1.toml`, release 1.2's is `signoff/cjt_reconstructor_rel12.toml` and the derivative's
is `signoff/cjt_reconstructor16.toml`. The first three include the specification's locked limits in
`signoff/cjt_reconstructor.limits.toml`, and release 1.2's adds its own goals on die area, power, setup, hold and
placed cells. The derivative's includes `signoff/cjt_reconstructor16.limits.toml`.

The test command is

    make ci

It runs the model's self-check, regenerates the test cases and fails if they differ from the committed ones, runs
the lane bench over all 4,096 phases and proves the reduction tree's unregistered carry bits zero at 12 and 16 lanes
(and sees the same proof fail for one bit more). It then runs three sides in parallel. Release 1.x runs `signoff run
--only lock,design,bench,coverage,mutants` on release 1.0, applies the release 1.1 patches and runs `lock`,
`design`, `bench` and `mutants` on release 1.1, runs the flow through detailed placement, holds the placed design to
the floorplan and scan targets (`make check-floorplan`) and runs `signoff --early` on the placed database. The
derivative runs `make d16-function` (`lock`, `design`, `bench`, `coverage` and `mutants`), `make d16-place`, `make
d16-check-floorplan` and `make d16-early`. Release 1.2 runs `make rel12-place`, `make rel12-check-floorplan` and
`make rel12-early`. Its function is release 1.1's, which the first side signs off. `.ci/run` calls it.

`make signoff` rebuilds release 1.0 from synthesis to GDS and the hand-off views, runs its whole `signoff`
configuration and the project's own checks (`make project-checks`), and then runs `make eco-signoff`, which makes
release 1.1 from release 1.0's final database and signs it off with the same checks on the patched RTL and benches.
Beside release 1.0 it starts `make d16-signoff`, which builds the derivative at 6 threads from its sources to GDS
and views, signs it off and runs the same project checks on it, with its log in
`build/cjt_reconstructor16/make_signoff.log`. Beside them it also starts `make rel12-signoff`, which builds release
1.2 at 8 threads from release 1.1's sources to GDS and views, signs it off with its own configuration and runs the
project checks on it, with its log in `build/rel12/make_signoff.log`. A whole `make signoff` therefore runs four
levels. After release 1.1's ECO, `make signoff` runs `make rel12-outline-fails`, which runs release 1.2's outline
check on release 1.1's final layout and passes only when that check fails there on the die and on the core's sites
and rows. The project checks are a scan shift simulation through all eight chains of the final netlist, a four-state
reset simulation in Icarus, the SLVT share, the outline and utilization, clock skew and latency at SS and FF against
the specification's skew targets, the clock-pin slew (which the SDC does not limit, so it reports that and passes),
the throughput figure, the abstract's keep-out (`make check-abstract`) and flat timing of two instances at FF (`make
flat-parent`). Each takes the level's top from the make variable `DESIGN`, and each was seen to fail once on a bad
input, the derivative's forms included. `make signoff RELEASE=1` applies signoff's release bars to all four levels.
`make signoff SIGNOFF_ARGS=--record` writes `runs/signoff.csv` (signoff refuses `--record` together with
`--release`); without it, signoff's `record` check compares each run's main figures with that file. Two report
scripts are run by hand, not by make: `scripts/hold_classes.tcl` sorts the hold endpoints at FF by class, and
`scripts/drc_windows.py` counts the DRC windows that several signoff draws judged and fails when a draw's windows do
not match the die (seen to fail when given release 1.0's die for the derivative's draw, and on release 1.2's draw
again after the change below) or when no square holds a window file. Since release 1.2 it places each window file
by the square whose margin zone nearly every shape touches. The earlier method, by small shapes and gates, misplaced
one window over an SRAM and stopped on another (runs/rel12, section DRC draws). The derivative's and release 1.0's
counts over further seeds were made with it.

Five report scripts came with release 1.2. `scripts/cell_kinds.tcl` counts a layout's cells by kind and its tie
cells by the class of their loads (SRAM pins, flip-flop inputs, gate inputs, ports). With `MAX_TIE_CELLS` set it
fails above that count, and it was seen to fail on release 1.1's layout with 3,954. `scripts/power_kinds.tcl` sums
the workload power at TT by kind of cell, and fails when the activity file is missing, as it was seen to.
`scripts/register_loads.tcl` splits the flip-flops' power and output loads in the same way and was seen to fail
likewise. `scripts/strap_ends.tcl` prints signoff's supply feed points at the M9 strap ends and fails on a missing
database, as it was seen to. `scripts/congestion_map.py` estimates the routing demand of each layer from the global
route's guides, inside and outside the logic region, and fails on a guide box of an unknown layer, as it was seen
to. The first four are run by hand, and `make rel12-congestion` runs the last on release 1.2's guides.

`make reset-paths` times `apb_presetn`'s paths to both reset synchronizers' first stages at SS on each level's final
database, under the func SDC of commit c151cd2 (10 ns to both) and under the current one (one `clk` period to the
core's first stage), and writes the reports under each level's `checks/reset_path`. It fails when the bound in force
is not the expected one or a slack is negative, and it was seen to fail on release 1.0's database when told to
expect 10 ns under the current SDC. Make does not run it.

What passes in CI (`.ci/run`, which calls `make ci`, on a clean clone of commit 5a7401d with an empty HOME and no
other environment: exit 0 in 16.3 minutes on this machine, niced, while the release run of 5a7401d shared it; on
44cc416 it took 12.5 minutes beside two short analysis runs, on fd806b8 15.2 minutes beside an earlier release run,
and before release 1.2, on 18f6fee, 13.1 minutes alone):

- signoff `lock`, `design`, `bench` (all eleven runs), `coverage` and `mutants` of release 1.0, with three survivors
  that change no output (runs/mutants).
- signoff `lock`, `design`, `bench` (all twelve runs, `+test=privilege` among them) and `mutants` of release 1.1,
  with one survivor that changes no output.
- signoff `lock`, `design`, `bench` (twelve runs), `coverage` and `mutants` of the derivative, with one survivor
  that changes no output.
- the flow of release 1.0, of the derivative and of release 1.2 through detailed placement, the floorplan check of
  each and `signoff --early` on each placed database.
- the model self-check, the regeneration of the cases, the lane bench over all 4,096 phases and the tree-carry proof.

CI has no copy of the locked files beside its checkout, so signoff's `lock` check is not applicable there. The
release run compared them.

## Hand-off views

`make views` writes release 1.0's views into `build/views/`, `make eco1` writes release 1.1's into
`build/eco1/views/`, `make rel12` writes release 1.2's into `build/rel12/views/`, and `make d16` writes the
derivative's into `build/cjt_reconstructor16/views/`, each named after its own cell: GDS, the LEF abstract with the
keep-out open on M1 to M7, Liberty timing models of `func` at SS, TT and FF and of `shift` at SS and FF, the
netlist, SPEF, an SDC for each mode, the traced scan chain order, and timing, port-budget, power and IR-drop reports.
The release notes (doc/release, doc/release-1.1, doc/release-1.2, doc/release-16) list each view of each level with
its make target, and the integration notes tell the SoC team how to use them and give the derivative's own figures.
A SoC library must not hold both `cjt_reconstructor` and `cjt_reconstructor16` under one name, and the views keep
them apart. Release 1.2's views carry the cell name `cjt_reconstructor` as releases 1.0 and 1.1 do, with a new
footprint and pin positions, so a SoC library holds one release of that cell at a time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the top-level testbench, the lane bench and the macro and clock-gate simulation models |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | test cases generated by `python3 model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes of each level |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO stage and the view writers |
| `scripts/` | the project's own checks (scan shift, four-state, SLVT share, outline, clock tree, clock slew, throughput, flat parent, tree-carry proof), the fixed outlines of each level, the hold-buffer, hold-class, unit-size, cell-kind, power-by-kind, register-load and routing-demand reports, the strap-end feed points, the count of DRC windows over several draws, the 0.833 ns baseline (`speed_baseline.tcl`), the LEF abstract comparison, the SLVT bound and a stage's netlist |
| `eco/` | release 1.1: the RTL and bench patches, the ECO script and its make rules |
| `rel12/` | release 1.2: settings, design description and make rules |
| `rel13/` | release 1.3: RTL patches, settings, design description, make rules and release 1.2's abstract (`abstract_rel12.txt`, written by `scripts/lef_abstract.py`) |
| `cjt_reconstructor16/` | the 16-lane derivative: its patches, settings, design description and make rules |
| `signoff/` | sign-off configurations of every level, the limits and the open items (`pending`) |
| `doc/` | specification, interface, integration notes, review table and release notes |
| `runs/` | run table and run records |

## Building

The flow uses the installed OpenROAD, Yosys, Verilator, Icarus and KLayout, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7` in place. `make place THREADS=8` builds release 1.0 through detailed placement under
`build/flow/` in about six minutes, and `make final gds views THREADS=8` to the GDS and views in about 40 more.
`make d16-place` and `make d16` do the same for the derivative under `build/cjt_reconstructor16/` at its pinned 6
threads, in about 10 and 50 minutes. `make rel12-place` and `make rel12` build release 1.2 under `build/rel12/` at
its pinned 8 threads. Summed over the stage times of the development run of 282390c, which was built in parts,
placement took about 11 minutes and the stages from the clock tree to the views about 67 more. A whole `make signoff
THREADS=8` took 102 minutes with the derivative beside release 1.0 (run of 5e4180c), 135 with a CI run and DRC draws
beside it as well (run of 481eef1), 112 minutes for all four levels alone on the machine (release run of 44cc416),
and 133 minutes beside a CI run and report runs (release run of 5a7401d). The recorded runs used 8 threads for
release 1.x and 6 for the derivative, at which results repeat exactly.
