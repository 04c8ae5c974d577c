# Iskar-CJT reconstructor

`cjt_reconstructor` is the coherent joint-transmission Type II CSI reconstructor of a massive-MIMO baseband SoC.
It takes one UE's multi-TRP Type II report on a 64-bit stream and produces one concatenated, jointly normalized
precoder for up to four TRPs of 32 ports, two layers and 19 subbands, as 12-bit I/Q on a second 64-bit stream. It
is hardened flat on ASAP7 at 1.0 GHz with eight SRAM macros. The SoC carries two instances.

![Routed layout, 12 lanes](doc/images/final.png)

Cells and macros of the routed design (commit 7996167, `make signoff`): report queues on the west edge, basis tables
along the north edge, subband buffers in the east column, the keep-out hatched in the northeast corner. Wires are
not drawn.

## Status

**SIGNOFF PASS** at commit 7996167: a full `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone
rebuilt the design from synthesis to GDS and the hand-off views, and `signoff` (version 1.6d) passed all 28 of its
checks that apply, in `func` and `shift` at SS, TT and FF; frozen, antenna, rebuilt, levels, faults and record were
not applicable (record because that run wrote `runs/signoff.csv`). The project's own checks passed in the same run.
`signoff/pending` is empty and has been removed. The figures below come from that run (runs/, fourth and fifth
runs); later commits change only documents and records. A repeat `make signoff THREADS=8` without `--record`, from a
clean clone of commit 6980e47, gave the same figures and SIGNOFF PASS with 29 checks passed, `record` among them
(48 minutes).

RTL freeze was declared at commit eefa57b. Three RTL changes came after it, each from a sign-off report:

- 11603ff: the octant table is read through a tree of 2:1 selections. Sign-off's `rtl` check could not read the RTL
  (yosys killed): the part-select at `9 * address` was a 4,617-bit shifter in each lane, 1.77 million generic cells
  in all.
- e8d00f6 and 2cf78ab: the reduction tree holds no register for the centre carry's bits 2 to 0, which are always
  zero. The reset-less registers kept their power-up values until the first load, so the netlist and the RTL
  differed in cycle 0 in `rtl`'s random runs. `make test-tree` proves the bits zero from any state.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 12 to 16, nearest 51,000 placed cells | 12 | sizing record |
| Cycles per full report, sustained | 8,200 (12 lanes) | 7,296 | `+test=workload`, 7996167 |
| Placed cells (signoff's count) | about 51,000 (estimate) | 65,009 (55,014 synthesized, 6,581 hold buffers added) | 7996167 |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least 0 | +41.7 ps (TT +186.6, FF +238.0) | 7996167 |
| Hold, 10 ps uncertainty | slack at least 0 | +7.1 ps at FF (SS +27.8, TT +15.5) | 7996167 |
| Clock skew, latency at SS, clock-pin slew, port skew | signoff `clocks` | 87 ps, 329 ps, 27 ps, 46 ps (passes) | 7996167 |
| Utilization, outline | 45% at 1.4 to 1 at floorplan | 45.0% at floorplan, 48.6% routed, 178.794 x 127.710 um core | 7996167 |
| SLVT share | at most 32% | 0% | 7996167 |
| Router violations, DRC | none | 0, 0 markers judged | 7996167 |
| Static IR drop | 3% per rail | 0.84% (5.9 mV), an estimate | 7996167 |
| Power, workload at TT | none set | 38.6 mW, of it 20.0 mW SRAM (estimate) | 7996167 |
| Coverage, lines and branches | 90% | 99.6%, 98.2% | 7996167 |
| Mutants caught, all and control | 85%, 70% | 93.3%, 95.0% | 7996167 |

The project's own checks in the same run: the scan shift simulation through all eight chains of the final netlist,
the four-state reset simulation for both release orders, the SLVT share, the outline, the clock-tree report and the
throughput figure pass; the clock-pin slew check is not applicable, because the SDC sets no clock-path slew limit.

Limits and weaknesses that stand, though no check fails on them:

- Power and IR drop are estimates: the SRAM views are typical only, and the SRAM power includes the specification's
  assumed 1.5 mW per macro. Paths through the SRAMs are timed on those typical views with a 10% derate.
- The DRC check ran the deck on 54 of the die's 266 windows (signoff's sample); the rest of the die was not run.
- Hold at FF is +7.1 ps. A parent that times the block flat may read hold inside it a few ps worse, and input-port
  hold depends on where the parent's clock arrives against the block's mean.
- The flow adds 6,581 hold buffers, most on scan hops between flip-flops on different clock leaves, which is much of
  the gap between the placed cells (65,009) and the 51,000 of the estimate. Clock-aware chain order was not tried.
- `rtl` proves every compare point but one, `u_unpacker.u_parser.too_many`, which rests on 20,000 random cycles.
- Three mutant survivors change no output (runs/mutants).
- The new power grid was checked against the kit's deck only on its own layers before the full runs (runs/, second
  run); the full runs' `drc` is what judges it.
- The hand-off LEF obstructs M1 to M9 over the whole block, the monitor's keep-out included, and the Liberty views
  exist at SS and FF only (doc/integration, Hand-off views).

## Checks

The sign-off tool is the installed `signoff` command (version 1.6d), which this project needs and does not
contain. Its configuration is `signoff/cjt_reconstructor.toml`, which includes the specification's locked limits
in `signoff/cjt_reconstructor.limits.toml`.

The test command is

    make ci

It runs the model's self-check, regenerates the test cases and fails if they differ from the committed ones, runs
the lane bench over all 4,096 phases, proves the reduction tree's unregistered carry bits zero at 12 and 16 lanes
and sees the same proof fail for one bit more (`make test-tree`), runs `signoff run signoff/cjt_reconstructor.toml --only lock,design,bench,coverage,mutants`,
runs the flow through detailed placement, holds the placed design to the floorplan and scan targets
(`make check-floorplan`) and runs `signoff --early` on the placed database. `.ci/run` calls it.

`make signoff` rebuilds everything from synthesis to GDS and the hand-off views (`build/views/`: GDS, LEF, Liberty
at SS and FF, netlist, SPEF and SDC), runs the whole `signoff` configuration and then the project's own checks
(`make project-checks`): a scan shift simulation through all eight chains of the final netlist, a four-state reset
simulation in Icarus, the SLVT share, the outline and utilization, clock skew and insertion from the layout, the
clock-pin slew (which the SDC does not limit, so it reports that and passes) and the throughput figure. Each of these
was seen to fail once on a bad input. It takes about 50 minutes on 8 threads. `make signoff SIGNOFF_ARGS=--record`
writes `runs/signoff.csv`; without it, signoff's `record` check compares the run's main figures with that file.

What passes in CI (`.ci/run`, which calls `make ci`, on a clean clone of commit 9190a3d with an empty HOME: exit 0 in
10.5 minutes on this machine):

- signoff `lock`, `design`, `bench` (all eleven runs), `coverage` and `mutants`, with three survivors that change no
  output (runs/).
- the flow through detailed placement, `make check-floorplan` (seen to fail on a basis table turned R180 and a wire
  through the keep-out) and `signoff --early` on the placed database.
- the model self-check, the regeneration of the cases, the lane bench over all 4,096 phases and the tree-carry proof.

Nothing is open: `signoff/pending` is empty and removed, and the full run of 7996167 ended in SIGNOFF PASS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the top-level testbench, the lane bench and the macro and clock-gate simulation models |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | test cases generated by `python3 model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (scan shift, four-state, SLVT share, outline, clock tree, clock slew, throughput, tree-carry proof) |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | run table and run records |

## Building

The flow uses the installed OpenROAD, Yosys, Verilator, Icarus and KLayout, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7` in place. `make place THREADS=8` builds through detailed placement under `build/flow/`
in about six minutes, and `make final gds views THREADS=8` to the GDS and views in about 40. The recorded runs
used 8 threads.
