# Iskar-CJT reconstructor

`cjt_reconstructor` is the coherent joint-transmission Type II CSI reconstructor of a massive-MIMO baseband SoC.
It takes one UE's multi-TRP Type II report on a 64-bit stream and produces one concatenated, jointly normalized
precoder for up to four TRPs of 32 ports, two layers and 19 subbands, as 12-bit I/Q on a second 64-bit stream. It
is hardened flat on ASAP7 at 1.0 GHz with eight SRAM macros. The SoC carries two instances.

![Routed layout, 12 lanes](doc/images/final.png)

Cells and macros of the routed design (commit 9c2a70e, `make signoff`): report queues on the west edge, basis tables
along the north edge, subband buffers in the east column, the keep-out hatched in the northeast corner. Wires are
not drawn.

## Status

The design is **not signed off**. The last full `make signoff` (commit 9c2a70e, from a clean clone) ended in
SIGNOFF FAIL with 21 checks passed and gatesim, rtl, structure, crossings, power, ir and drc failed. Each failure
stands in `signoff/pending` with its cause, and the run is recorded in runs/. Setup and hold are met in both modes at
SS, TT and FF with extracted parasitics, and routing, LVS, the grid, clocks and port budgets pass.

RTL freeze is declared at commit eefa57b. From it on, an RTL change needs a reason from a report, a review or a
failing test. The RTL of eefa57b differs from that of the full run (commit 9c2a70e) in two fixes that a review of the
architecture changes found: the core keeps its configuration word through an APB reset, and the output gain is back at
2^11. Neither has been through a full sign-off run yet. The synthesis change that keeps the bus ports (after 9c2a70e)
has been run through placement, the floorplan check and `signoff --early` (placed WNS +85.4 ps, 53,641 placed cells);
a second clean `make signoff` stopped in placement on the scan-port names that this change altered, which are now
fixed, and no third full run has been made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes | 12 to 16, nearest 51,000 placed cells | 12 | sizing record |
| Cycles per full report, sustained | 8,200 (12 lanes) | 7,296 | `+test=workload`, full run, 9c2a70e |
| Placed cells (signoff's count) | about 51,000 (estimate) | 61,284 (53,168 synthesized) | full run, 9c2a70e |
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps | slack at least 0 | +72.5 ps (TT +187.8, FF +251.5) | full run, 9c2a70e |
| Hold at FF, 10 ps uncertainty | slack at least 0 | +5.1 ps | full run, 9c2a70e |
| Clock skew, latency at SS, clock-pin slew | signoff `clocks` | 65 ps, 320 ps, 24 ps (passes) | full run, 9c2a70e |
| Utilization, outline | 45% at 1.4 to 1 at floorplan | 44.9% at floorplan, 48.1% routed, 176.148 x 125.82 um core | full run, 9c2a70e |
| SLVT share | at most 32% | 0% | full run, 9c2a70e |
| Router violations, DRC | none | 0 router violations; 227 DRC markers (M6.W.2, V7.M7.EN.1) | full run, 9c2a70e |
| Static IR drop | 3% per rail | not measured (power did not run) | full run, 9c2a70e |
| Coverage, lines and branches | 90% | 99.6%, 98.2% | full run, 9c2a70e |
| Mutants caught, all and control | 85%, 70% | 93.3%, 95.0% | full run, 9c2a70e |

The project's own checks in the same run: the scan shift simulation through all eight chains of the final netlist,
the four-state reset simulation, the SLVT share, the outline and the throughput figure pass; the clock-pin slew check
is not applicable because the SDC sets no clock-path slew limit; the clock-tree script failed on port-register offsets
that signoff's `clocks` check owns and passed, and it now reports them without judging (runs/).

Power and IR figures would rest on the SRAMs' typical-only Liberty views and the specification's 1.5 mW per macro,
so they will be estimates.

## Checks

The sign-off tool is the installed `signoff` command (version 1.6d), which this project needs and does not
contain. Its configuration is `signoff/cjt_reconstructor.toml`, which includes the specification's locked limits
in `signoff/cjt_reconstructor.limits.toml`.

The test command is

    make ci

It runs the model's self-check, regenerates the test cases and fails if they differ from the committed ones, runs
the lane bench over all 4,096 phases, runs `signoff run signoff/cjt_reconstructor.toml --only lock,design,bench,coverage,mutants`,
runs the flow through detailed placement, holds the placed design to the floorplan and scan targets
(`make check-floorplan`) and runs `signoff --early` on the placed database. `.ci/run` calls it.

`make signoff` rebuilds everything from synthesis to GDS and the hand-off views (`build/views/`: GDS, LEF, Liberty
at SS and FF, netlist, SPEF and SDC), runs the whole `signoff` configuration and then the project's own checks
(`make project-checks`): a scan shift simulation through all eight chains of the final netlist, a four-state reset
simulation in Icarus, the SLVT share, the outline and utilization, clock skew and insertion from the layout, the
clock-pin slew (which the SDC does not limit, so it reports that and passes) and the throughput figure. Each of these
was seen to fail once on a bad input. It takes about an hour on 8 threads.

What passes at the last landing, in CI (`make ci`, about 25 minutes on this machine):

- signoff `lock`, `design`, `bench` (all eleven runs), `coverage` and `mutants`, with three survivors that change no
  output (runs/).
- the flow through detailed placement, `make check-floorplan` (seen to fail on a basis table turned R180 and a wire
  through the keep-out) and `signoff --early` on the placed database.
- the model self-check, the regeneration of the cases and the lane bench over all 4,096 phases.

What is open is in `signoff/pending`: gatesim, power and ir (netlists with split bus ports), rtl (tool run killed),
structure and crossings (configuration fixed after the run), and the DRC markers of the power grid's via stacks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the top-level testbench, the lane bench and the macro and clock-gate simulation models |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/cases/` | test cases generated by `python3 model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | run table and run records |

## Building

The flow uses the installed OpenROAD, Yosys, Verilator, Icarus and KLayout, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7` in place. `make place THREADS=8` builds through detailed placement under `build/flow/`
in about six minutes.
