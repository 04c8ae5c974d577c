# Iskar-CJT reconstructor

`cjt_reconstructor` is the coherent joint-transmission Type II CSI reconstructor of a massive-MIMO baseband SoC.
It takes one UE's multi-TRP Type II report on a 64-bit stream and produces one concatenated, jointly normalized
precoder for up to four TRPs of 32 ports, two layers and 19 subbands, as 12-bit I/Q on a second 64-bit stream. It
is hardened flat on ASAP7 at 1.0 GHz with eight SRAM macros. The SoC carries two instances.

![Routed layout, 12 lanes](doc/images/final.png)

Cells and macros of release 1.1 (release run of commit 6a40c7f, drawn by `flow/layout_image.py`): report queues on
the west edge, basis tables along the north edge, subband buffers in the east column, the keep-out hatched in the
northeast corner. Wires are not drawn.

## Status

**Release 1.1, SIGNOFF PASS.** The release run is `make signoff THREADS=8 RELEASE=1` from a clean clone of commit
6a40c7f: it rebuilt release 1.0 from synthesis to GDS and views and signed it off under the release bars, then made
the ECO and its views and ran `make eco-signoff` under the same bars. `signoff` (version 1.6d) passed all 30 checks
that apply to release 1.1 (antenna, rebuilt, levels and faults not applicable), `frozen`, `goals` and `record` among
them, and all 29 that apply to release 1.0, and the project's own checks passed on both. Later commits than 6a40c7f
change documents and records, and move the clock tree check's extraction read-back into the checks' shared
`scripts/check_common.tcl` (commit a04249a); the clock tree check then printed the same lines on the release run's
layout. Release 1.1 refuses APB writes with `apb_pprot[0]` = 0
(`apb_pslverr` = 1, no effect) and is otherwise release 1.0. It is made as an ECO on release 1.0's final database:
the RTL and bench changes are patches in `eco/`, and `eco/eco1.tcl` takes the fan-in cones of the 22 changed
registers from the resynthesized patched RTL into the routed database, removes the 92 cells left without loads,
buffers the newly loaded `apb_pprot[0]` port, legalizes only the 153 new cells and routes the changed nets. The
release's own ECO stage, final stage, GDS and views follow, and `signoff/cjt_reconstructor_eco1.toml` signs it off
with a `[frozen]` table on release 1.0's database and the ECO's own goals. The release note (doc/release-1.1) lists
the views and their make targets and what was and was not run; the run record Release 1.1 ECO (runs/eco1) gives
the changes and the timing before and after.

**Release 1.0, SIGNOFF PASS**, still rebuilt and signed off by the same `make signoff`: its RTL, bench, constraints
and flow stages are unchanged, and signoff's `record` check holds it within 2% of the figures in `runs/signoff.csv`.
Release 1.0's own release run was `make signoff THREADS=8 RELEASE=1` from a clean clone of commit 8c1062a (doc/release).

Release 1.1 also corrects the hand-off of release 1.0 (runs/handoff-1.1, runs/flat-parent):

- The `shift` SDC now holds `scan_enable` at the scan flip-flops' SE pins, because OpenSTA passes no rising edge
  through a clock gate whose SE is held at 1; the hand-off `shift` reports time every flip-flop (0 unclocked of
  6,096) and fail on an unclocked one, and `shift` Liberty models at SS and FF are delivered.
- `scripts/clock_tree.tcl` read the extraction only into the database, so its timer saw no wires; it now reads it
  back, and its clock latency (the flip-flops' mean of early and late arrival) equals signoff's, 343.0 ps at SS.
- `make flat-parent` times two instances flat at FF. Hold inside the block reads the same as alone (+5.0 ps), and
  input-port hold at most 0.9 ps worse, so no hold margin was added.
- The floorplan check's fixed-outline items were seen to fail on a wrong outline and on wrong settings.

`signoff/pending` does not exist, since nothing is open.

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

Both columns come from the release run of 6a40c7f (`build/signoff/cjt_reconstructor_eco1/report.json` and
`build/signoff/cjt_reconstructor/report.json`, the project checks' logs in `build/eco1/checks/logs` and
`build/checks/logs`). Release 1.0's sign-off figures in that run equal those recorded from commit 95a0c73 and
released at 8c1062a. The ECO's figures equal those of its development run, recorded in `runs/signoff.csv`.

The project's own checks pass on both releases in the same run: the scan shift simulation through all eight chains
of the final netlist, the four-state reset simulation for both release orders (release 1.1 with its patched bench),
the SLVT share, the outline, the clock tree at SS and FF, the throughput figure, the abstract's keep-out and the flat
parent; the clock-pin slew check is not applicable, because the SDC sets no clock-path slew limit.

Known limits, though no check fails on them:

- Power and IR drop are estimates: the SRAM views are typical only, and the SRAM power includes the specification's
  assumed 1.5 mW per macro. Paths through the SRAMs are timed on those typical views with a 10% derate.
- The DRC check judges a sample of the die's windows, 54 of 266 at the default draw (and, on release 1.0's layout,
  54 at each of four more seeds); windows that no draw picked were not run.
- Hold at FF is +5.0 ps. The flat parent reads the same inside the block, with the SDC's BUFx4 standing in for the
  SoC's clock driver; input-port hold depends on where the parent's clock arrives against the block's mean.
- In release 1.1, hold to the 22 changed APB registers at FF is 21.9 ps against 31.2 ps in release 1.0, because the
  copied cones carry none of the hold buffers of the old D nets and the ECO stage repairs only below 0.
- The `[frozen]` exception list names the 92 removed cells of release 1.0's database; it holds while release 1.0
  rebuilds exactly, which it does at a fixed thread count.
- The ECO stage times `shift` with the committed SDC, so its own `shift` figures leave out the flip-flops behind clock
  gates; signoff and the hand-off reports time them. Its setup repair, `shift` repair and second round have not had a
  database that needed them.
- Of release 1.0's 1,010 hold buffers, 450 serve input ports (about 176 of them from the flow's 20 ps input hold
  margin), 273 the SRAM inputs and 269 paths between registers.
- The resizer gives every constant input its own tie cell (3,954 in all), the largest single layout addition.
- `rtl` proves every compare point but one, `u_unpacker.u_parser.too_many`, which rests on 20,000 random cycles.
- One mutant survivor in release 1.1's draw (the unpacker's clock-gate enable held at 1) changes no output
  (runs/mutants); release 1.0's draw has three.
- The Liberty models' SRAM arcs rest on the typical views.
- CI runs `signoff --early` on release 1.0's placed database only, since the ECO places no design of its own.

## Checks

The sign-off tool is the installed `signoff` command (version 1.6d), which this project needs and does not
contain. Release 1.0's configuration is `signoff/cjt_reconstructor.toml` and release 1.1's is
`signoff/cjt_reconstructor_eco1.toml`. Both include the specification's locked limits in
`signoff/cjt_reconstructor.limits.toml`.

The test command is

    make ci

It runs the model's self-check, regenerates the test cases and fails if they differ from the committed ones, runs
the lane bench over all 4,096 phases, proves the reduction tree's unregistered carry bits zero at 12 and 16 lanes
and sees the same proof fail for one bit more (`make test-tree`), runs `signoff run signoff/cjt_reconstructor.toml
--only lock,design,bench,coverage,mutants`, applies the release 1.1 patches (`make eco1-src`) and runs `signoff run
signoff/cjt_reconstructor_eco1.toml --only lock,design,bench,mutants`, runs the flow through detailed placement,
holds the placed design to the floorplan and scan targets (`make check-floorplan`) and runs `signoff --early` on the
placed database. `.ci/run` calls it.

`make signoff` rebuilds release 1.0 from synthesis to GDS and the hand-off views, runs its whole `signoff`
configuration and then the project's own checks (`make project-checks`), and then runs `make eco-signoff`, which
makes release 1.1 from release 1.0's final database (`make eco1`) and runs its configuration and the same project
checks on it with the patched RTL and benches. The project checks are a scan shift simulation through all eight
chains of the final netlist, a four-state reset simulation in Icarus, the SLVT share, the outline and utilization,
clock skew and latency at SS and FF against the specification's skew targets, the clock-pin slew (which the SDC
does not limit, so it reports that and passes), the throughput figure, the abstract's keep-out (`make
check-abstract`) and flat timing of two instances at FF (`make flat-parent`). Each of these was seen to fail once on
a bad input. `make signoff RELEASE=1` applies signoff's release bars to both releases. `make signoff
SIGNOFF_ARGS=--record` writes `runs/signoff.csv`; without it, signoff's `record` check compares each run's main
figures with that file.

What passes in CI (`.ci/run`, which calls `make ci`, on a clean clone of commit 470f7fe with an empty HOME: exit 0
in 9.9 minutes on this machine; on commit 6a40c7f at THREADS=6 alongside the release run it took 10.2):

- signoff `lock`, `design`, `bench` (all eleven runs), `coverage` and `mutants` of release 1.0, with three survivors
  that change no output (runs/mutants).
- signoff `lock`, `design`, `bench` (all twelve runs, `+test=privilege` among them) and `mutants` of release 1.1,
  with one survivor that changes no output.
- the flow through detailed placement, `make check-floorplan` (seen to fail on a basis table turned R180, a wire
  through the keep-out and a wrong outline) and `signoff --early` on the placed database.
- the model self-check, the regeneration of the cases, the lane bench over all 4,096 phases and the tree-carry proof.

## Hand-off views

`make views` writes release 1.0's views into `build/views/` and `make eco1` writes release 1.1's into
`build/eco1/views/`: GDS, the LEF abstract with the keep-out open on M1 to M7, Liberty timing models of `func` at SS,
TT and FF and of `shift` at SS and FF, the netlist, SPEF, an SDC for each mode, the traced scan chain order, and
timing, port-budget, power and IR-drop reports. The release notes (doc/release, doc/release-1.1) list each view with
its make target, and the integration notes tell the SoC team how to use them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the top-level testbench, the lane bench and the macro and clock-gate simulation models |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | test cases generated by `python3 model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO stage and the view writers |
| `scripts/` | the project's own checks (scan shift, four-state, SLVT share, outline, clock tree, clock slew, throughput, flat parent, tree-carry proof) and the hold-buffer and unit-size reports |
| `eco/` | release 1.1: the RTL and bench patches, the ECO script and its make rules |
| `signoff/` | sign-off configurations of both releases and the limits |
| `doc/` | specification, interface, integration notes, review table and release notes |
| `runs/` | run table and run records |

## Building

The flow uses the installed OpenROAD, Yosys, Verilator, Icarus and KLayout, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7` in place. `make place THREADS=8` builds through detailed placement under `build/flow/`
in about six minutes, and `make final gds views THREADS=8` to the GDS and views in about 40 more. A whole
`make signoff THREADS=8` takes about 100 minutes, of which release 1.1 (`make eco-signoff`: synthesis, the ECO,
views, sign-off and checks) is about 40. The recorded runs used 8 threads, at which results repeat exactly.
