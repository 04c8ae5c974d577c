#!/usr/bin/env python3
# Sustained throughput against the cycle bound

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

BOUND_16_LANES = 6400
BOUND_BELOW_16_LANES = 8200
MODELS = ["fakeregfile_128x64.sv", "fakeram7_256x32.sv", "ICGx1_ASAP7_75t_L.sv"]


def finish(failures):
    if failures:
        print(f"THROUGHPUT FAIL ({len(failures)} failures)")
        sys.exit(1)
    print("THROUGHPUT PASS")
    sys.exit(0)


# Find the design file of the level
def read_design_file(top):
    for path in ["design.json"] + sorted(glob.glob("*/design.json")):
        with open(path) as handle:
            design = json.load(handle)
        if design.get("top") == top:
            print(f"throughput: design file {path}")
            return design
    return None


# Read the lane count of the level's top
def rtl_lanes(rtl_dir, top):
    path = os.path.join(rtl_dir, f"{top}.sv")
    if not os.path.isfile(path):
        print(f"throughput: FAIL {path} is missing")
        return None
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+NUM_LANES\s*=\s*(\d+)", handle.read())
    if match is None:
        print(f"throughput: FAIL {path} sets no NUM_LANES")
        return None
    print(f"throughput: {top} has {match.group(1)} lanes in {path}")
    return int(match.group(1))


# Build the bench with Verilator and run the workload alone
def run_workload(work, threads, top):
    design = read_design_file(top)
    if design is None:
        print(f"throughput: FAIL no design file has top {top}")
        return None
    bench = design["bench"]
    models = os.path.join(os.path.dirname(bench["files"][0]), "models")
    period_ns = design["clocks"][0]["period_ns"]
    build_dir = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "--build-jobs", str(threads), "--top-module", bench["top"], "--Mdir", build_dir,
               "-o", "bench", *design["files"], *[os.path.join(models, name) for name in MODELS], *bench["files"]]
    print(f"throughput: building {bench['top']} with Verilator")
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"throughput: FAIL the bench did not build, see {work}/build.log")
            return None
    log_path = os.path.join(work, "workload.log")
    print("throughput: running +test=workload")
    with open(log_path, "w") as log:
        subprocess.run([os.path.join(build_dir, "bench"), "+test=workload", f"+period_ns={period_ns:g}"],
                       stdout=log, stderr=subprocess.STDOUT)
    return log_path


def main():
    parser = argparse.ArgumentParser(description="Cycles per report in the sustained workload run")
    parser.add_argument("--design", default=os.environ.get("DESIGN", "cjt_reconstructor"))
    parser.add_argument("--rtl", default="rtl", help="folder of the level's RTL")
    parser.add_argument("--log", help="a workload run's log; default: the newest under build/signoff/DESIGN/bench/")
    parser.add_argument("--run", action="store_true", help="build and run the workload here instead")
    parser.add_argument("--work", default="build/checks/throughput")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    started = time.time()
    failures = []
    expected_lanes = rtl_lanes(options.rtl, options.design)
    if expected_lanes is None:
        finish(["lanes"])

    # Find the workload log
    if options.run:
        if shutil.which("verilator") is None:
            print("throughput: FAIL verilator is not installed")
            finish(["no verilator"])
        os.makedirs(options.work, exist_ok=True)
        log_path = run_workload(options.work, options.threads, options.design)
        if log_path is None:
            finish(["bench build"])
    elif options.log:
        log_path = options.log
    else:
        found = glob.glob(f"build/signoff/{options.design}/bench/*workload*.log")
        if not found:
            print(f"throughput: FAIL no workload log under build/signoff/{options.design}/bench/ "
                  "(run signoff, or use --run)")
            finish(["no log"])
        log_path = max(found, key=os.path.getmtime)
    print(f"throughput: reading {log_path}")
    try:
        with open(log_path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"throughput: FAIL cannot read {log_path}: {error.strerror}")
        finish(["unreadable log"])

    # Check that the run passed
    # Sign-off appends its own lines and the simulator's report after the bench's last line.
    errors = [line for line in lines if "BENCH FAIL" in line or line.startswith(("%Error", "%Fatal"))
              or "Assertion failed" in line]
    if errors or "BENCH PASS" not in (line.strip() for line in lines):
        failures.append("bench")
        print(f"throughput: FAIL the workload run did not pass{': ' + errors[0] if errors else ''}")
    else:
        print("throughput: the workload run passed")

    # Read the figures
    figures = {}
    for line in lines:
        match = re.match(r"\s*FIGURE\s+(\w+)\s+(\S+)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if name in figures:
            failures.append(name)
            print(f"throughput: FAIL FIGURE {name} is printed twice")
        if not re.fullmatch(r"\d+", value):
            failures.append(name)
            print(f"throughput: FAIL cannot read FIGURE {name} {value}")
            continue
        figures[name] = int(value)
    for name in ("lanes", "report_cycles"):
        if name not in figures:
            failures.append(name)
            print(f"throughput: FAIL no FIGURE {name} in the log")
    if "lanes" not in figures or "report_cycles" not in figures:
        finish(failures)

    # Compare the cycles with the bound for the lane count built
    lanes = figures["lanes"]
    cycles = figures["report_cycles"]
    if not 12 <= lanes <= 16:
        failures.append("lanes")
        print(f"throughput: FAIL {lanes} lanes, outside 12 to 16")
        finish(failures)
    if lanes != expected_lanes:
        failures.append("lanes")
        print(f"throughput: FAIL the run reports {lanes} lanes, but {options.design} has {expected_lanes}")
        finish(failures)
    bound = BOUND_16_LANES if lanes == 16 else BOUND_BELOW_16_LANES
    print(f"throughput: {lanes} lanes, {cycles} cycles per report, bound {bound}, margin {bound - cycles}")
    if cycles > bound:
        failures.append("report_cycles")
        print(f"throughput: FAIL {cycles} cycles exceed the bound of {bound}")
    print(f"throughput: finished in {time.time() - started:.0f} s")
    finish(failures)


if __name__ == "__main__":
    main()
