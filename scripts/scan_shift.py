#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

CHAINS = 8
CORE_CHAINS = 7
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["models/fakeregfile_128x64.sv", "models/fakeram7_256x32.sv"]
FLOP_MODELS = ["models/SDFHx1_ASAP7_75t_L.sv"]
BENCH = "cjt_scan_shift_tb.sv"

failures = []


def fail(message):
    print(f"scan: FAIL {message}")
    failures.append(message)


def finish():
    if failures:
        print(f"SCAN SHIFT FAIL ({len(failures)} failures)")
        sys.exit(1)
    print("SCAN SHIFT PASS")
    sys.exit(0)


# Models of the macros and the scan flip-flop from a bench folder
def model_files(bench_dir):
    return ([os.path.join(bench_dir, name) for name in MACRO_MODELS],
            [os.path.join(bench_dir, name) for name in FLOP_MODELS])


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


# Copy the kit's models for each flavour
def write_cell_models(kit_dir, flavours, replaced, path):
    primitives = []
    modules = []
    for name in KIT_MODEL_FILES:
        source = os.path.join(kit_dir, name)
        if not os.path.isfile(source):
            fail(f"kit model file {source} is missing")
            continue
        with open(source) as handle:
            text = handle.read()
        primitives += re.findall(r"^primitive\b.*?^endprimitive\b", text, flags=re.S | re.M)
        modules.append(re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M))
    usable = set()
    racing = set()
    with open(path, "w") as handle:
        handle.write("\n".join(primitives) + "\n")
        # The kit ships models for RVT only. LVT and SLVT cells have the same functions, so each model is copied
        # under every flavour's name.
        for flavour in sorted(flavours):
            for text in modules:
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                for block in re.findall(r"^module\s+\w+.*?^endmodule\b", renamed, flags=re.S | re.M):
                    name = re.match(r"module\s+(\w+)", block).group(1)
                    if name in replaced:
                        continue
                    # A register held in a primitive updates in the active region and races in a zero-delay netlist.
                    if re.search(r"^\s*altos_dff\w*\s", block, flags=re.M):
                        racing.add(name)
                        continue
                    usable.add(name)
                    handle.write(block + "\n\n")
    return usable, racing


def read_modules(path):
    if not os.path.isfile(path):
        fail(f"model {path} is missing")
        return set()
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))


# Map each net to its loads and drivers
def connect(design):
    loads = {}
    drivers = {}
    for name, (master, pins) in design.instances.items():
        for pin, net in pins.items():
            if not isinstance(net, str):
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in design.assigns:
        if isinstance(target, str) and isinstance(source, str):
            loads.setdefault(source, []).append((None, target))
            drivers[target] = (None, source)
    return loads, drivers


# Follow a net through buffers and inverters
def reach(design, loads, net):
    scan_inputs = []
    ports = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.ports.get(current) == "output":
            ports.append((current, parity))
        for inst, pin in loads.get(current, []):
            if inst is None:
                pending.append((pin, parity))
                continue
            master, pins = design.instances[inst]
            family = netlist_reader.Netlist.split_master(master)[0]
            if pin == "SI" and is_scan_flop(family):
                scan_inputs.append((inst, parity))
            elif pin == "A" and is_buffer(family):
                pending.append((pins.get("Y"), parity))
            elif pin == "A" and is_inverter(family):
                pending.append((pins.get("Y"), parity ^ 1))
    return scan_inputs, ports


# Trace a clock pin to its port
def clock_root(design, drivers, net):
    for _ in range(1000):
        if design.ports.get(net) == "input":
            return net
        driver = drivers.get(net)
        if driver is None:
            return f"undriven net {net}"
        inst, pin = driver
        if inst is None:
            net = pin
            continue
        master, pins = design.instances[inst]
        family = netlist_reader.Netlist.split_master(master)[0]
        if is_buffer(family) or is_inverter(family):
            net = pins.get("A")
        elif family.startswith("ICG"):
            net = pins.get("CLK")
        else:
            return f"{master} {inst}"
    return f"loop at {net}"


def trace_chains(design):
    loads, drivers = connect(design)
    scan_flops = [name for name, (master, _) in design.instances.items()
                  if is_scan_flop(netlist_reader.Netlist.split_master(master)[0])]
    print(f"scan: {len(scan_flops)} scan flip-flops in the netlist")
    owner = {}
    chains = []
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        expected_clock = "clk" if chain < CORE_CHAINS else "apb_pclk"
        order = []
        parity = 0
        net = scan_in
        problem = None
        if design.ports.get(scan_in) != "input" or design.ports.get(scan_out) != "output":
            problem = f"port {scan_in} or {scan_out} is missing"
        while problem is None:
            scan_inputs, ports = reach(design, loads, net)
            if len(scan_inputs) > 1:
                problem = f"net {net} reaches {len(scan_inputs)} scan inputs"
                break
            if not scan_inputs:
                reached = [entry for entry in ports if entry[0] == scan_out]
                if not reached:
                    problem = f"net {net} after {len(order)} flip-flops reaches no scan input and not {scan_out}"
                else:
                    parity ^= reached[0][1]
                break
            inst, path_parity = scan_inputs[0]
            if inst in owner:
                problem = f"{inst} is on chains {owner[inst]} and {chain}"
                break
            owner[inst] = chain
            order.append(inst)
            parity ^= path_parity ^ 1
            net = design.instances[inst][1].get("QN")

        # Check the clock domain and both ends
        clocks = sorted({clock_root(design, drivers, design.instances[inst][1].get("CLK")) for inst in order})
        if problem is None and clocks != [expected_clock]:
            problem = f"clocked by {', '.join(clocks)}, expected {expected_clock} only"
        ends = [order[0], order[-1]] if order else []
        on_synchronizer = [name for name in ends if "first_stage" in name]
        if on_synchronizer:
            fail(f"chain {chain} ends on a synchronizer first stage: {', '.join(on_synchronizer)}")
        if problem:
            fail(f"chain {chain}: {problem}")
            chains.append((0, 0))
            continue
        print(f"scan: chain {chain}: {len(order)} flip-flops on {expected_clock}, "
              f"{'inverting' if parity else 'not inverting'}, first {order[0]}, last {order[-1]}")
        chains.append((len(order), parity))

    # Check that no flip-flop is left out
    missing = [name for name in scan_flops if name not in owner]
    if missing:
        fail(f"{len(missing)} scan flip-flops on no chain, for example {', '.join(missing[:3])}")
    else:
        print(f"scan: every one of {len(scan_flops)} scan flip-flops is on a chain")
    return chains


# Connect the bench to the netlist ports
def write_port_map(design, path):
    lines = []
    for name, direction, width in design.declarations:
        if width is None and "[" in name:
            lines.append(f"    .\\{name} ({name})")
        else:
            lines.append(f"    .{name}({name})")
    with open(path, "w") as handle:
        handle.write(",\n".join(lines) + "\n")


def run_logged(command, log_path, show=None):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if show and show(line):
                print(line, end="", flush=True)
        return process.wait()


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--design", default=os.environ.get("DESIGN", "cjt_reconstructor"))
    parser.add_argument("--tb", default="tb", help="folder of the bench and its models")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    options = parser.parse_args()
    started = time.time()

    # Check the inputs and the simulator
    bench = os.path.join(options.tb, BENCH)
    macro_models, flop_models = model_files(options.tb)
    for path in [options.netlist, bench] + macro_models + flop_models:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if os.path.isfile(bench):
        with open(bench) as handle:
            if not re.search(rf"^\s*{re.escape(options.design)}\s+dut\b", handle.read(), flags=re.M):
                fail(f"{bench} does not instantiate {options.design} as dut")
    verilator = shutil.which("verilator")
    if verilator is None:
        fail("verilator is not installed")
    if failures:
        finish()
    os.makedirs(options.work, exist_ok=True)

    # Read the netlist
    print(f"scan: reading {options.netlist}")
    try:
        design = netlist_reader.Netlist(options.netlist)
    except netlist_reader.NetlistError as error:
        fail(str(error))
        finish()
    if design.module != options.design:
        fail(f"top module is {design.module}, expected {options.design}")
        finish()
    masters = {}
    for master, _ in design.instances.values():
        masters[master] = masters.get(master, 0) + 1
    print(f"scan: {len(design.instances)} instances of {len(masters)} masters")

    # Check that a model covers every master
    kit_dir = os.path.join(options.flow_home, "platforms/asap7/verilog/stdcell")
    flavours = {netlist_reader.Netlist.split_master(master)[1] for master in masters} - {None}
    cell_models = os.path.join(options.work, "cells.v")
    project = set()
    for path in macro_models + flop_models:
        project |= read_modules(path)
    usable, racing = write_cell_models(kit_dir, flavours, project, cell_models)
    uncovered = sorted(master for master in masters if master not in usable | project)
    for master in uncovered:
        if master in racing:
            fail(f"{master} has only the kit's model, which races in a zero-delay netlist")
        else:
            fail(f"no model for {master}")
    if not uncovered:
        kinds = {family: 0 for family in ("SDFH", "ICG", "TAPCELL", "FILLER", "DECAP")}
        for master, count in masters.items():
            for family in kinds:
                if master.startswith(family):
                    kinds[family] += count
        print("scan: models cover every master (" + ", ".join(f"{family} {count}" for family, count in kinds.items())
              + f", flavours {' '.join(sorted(flavours))})")

    # Trace the chains
    chains = trace_chains(design)
    port_map = os.path.join(options.work, "cjt_scan_ports.svh")
    write_port_map(design, port_map)
    if uncovered:
        finish()

    # Build the bench
    print(f"scan: building the bench with Verilator ({options.threads} jobs)")
    build_dir = os.path.join(options.work, "obj")
    shutil.rmtree(build_dir, ignore_errors=True)
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--x-initial", "unique", "--build-jobs", str(options.threads),
               "--top-module", "cjt_scan_shift_tb", "--Mdir", build_dir, "-o", "scan_tb", f"-I{options.work}",
               cell_models, *macro_models, *flop_models, options.netlist, bench]
    build_log = os.path.join(options.work, "build.log")
    if run_logged(command, build_log, show=lambda line: line.startswith("%Error")) != 0:
        fail(f"Verilator build failed, see {build_log}")
        finish()
    print(f"scan: built in {time.time() - started:.0f} s")

    # Shift through every chain
    plusargs = ["+verilator+rand+reset+2", "+verilator+seed+7"]
    for chain, (length, parity) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={parity}"]
    sim_log = os.path.join(options.work, "sim.log")
    status = run_logged([os.path.join(build_dir, "scan_tb"), *plusargs], sim_log,
                        show=lambda line: line.startswith("scan:"))
    with open(sim_log) as handle:
        lines = [line.strip() for line in handle if line.startswith("scan:")]
    if status != 0:
        fail(f"bench exited with status {status}, see {sim_log}")
    elif not lines or lines[-1] != "scan: PASS":
        fail(f"bench did not pass, see {sim_log}")
    reported = [line for line in lines if re.match(r"scan: chain \d+: \d+ flip-flops", line)]
    if len(reported) != CHAINS:
        fail(f"bench reported {len(reported)} of {CHAINS} chains")
    print(f"scan: finished in {time.time() - started:.0f} s")
    finish()


if __name__ == "__main__":
    main()
