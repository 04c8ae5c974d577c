#!/usr/bin/env python3
# Four-state power-up simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

BENCH = "cjt_four_state_tb.sv"
CASE = "tests/cases/small_words.hex"
ORDERS = ["core_first", "apb_first"]

failures = []


def fail(message):
    print(f"four-state: FAIL {message}")
    failures.append(message)


def finish():
    if failures:
        print(f"FOUR-STATE FAIL ({len(failures)} failures)")
        sys.exit(1)
    print("FOUR-STATE PASS")
    sys.exit(0)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from power-up")
    parser.add_argument("--design", default=os.environ.get("DESIGN", "cjt_reconstructor"))
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL sources")
    parser.add_argument("--tb", default="tb", help="folder of the benches")
    parser.add_argument("--work", default="build/checks/four_state")
    options = parser.parse_args()
    bench = os.path.join(options.tb, BENCH)
    started = time.time()

    # Check the sources and the simulator
    sources = sorted(glob.glob(os.path.join(options.rtl, "*.sv")))
    models = sorted(glob.glob(os.path.join(options.tb, "models", "*.sv")))
    if not sources:
        fail(f"no RTL in {options.rtl}")
    if not models:
        fail(f"no models in {options.tb}/models")
    for path in (bench, CASE):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    if failures:
        finish()
    os.makedirs(options.work, exist_ok=True)

    # Compile the RTL with Icarus
    # Icarus has no concurrent assertions, so it is asked to skip them; the other benches run them.
    print(f"four-state: compiling {len(sources)} RTL files from {options.rtl} with Icarus")
    image = os.path.join(options.work, "bench.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", "cjt_four_state_tb",
               *sources, *models, bench]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(options.work, "compile.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    messages = (result.stdout + result.stderr).splitlines()
    sorry = [line for line in messages if "sorry:" in line]
    errors = [line for line in messages if re.search(r"error|syntax", line, flags=re.I)]
    if sorry:
        print(f"four-state: Icarus approximates {len(sorry)} constructs, for example: {sorry[0]}")
    if result.returncode != 0 or not os.path.isfile(image):
        for line in (errors or messages)[:10]:
            print(f"four-state: {line}")
        fail("Icarus rejected the RTL")
        finish()

    # Check that the bench simulates the level's top
    with open(image) as handle:
        tops = set(re.findall(r'^\S+ \.scope module, "dut" "(\w+)"', handle.read(), flags=re.M))
    if tops != {options.design}:
        fail(f"the bench's dut is {', '.join(sorted(tops)) or 'missing'}, expected {options.design}")
        finish()
    print(f"four-state: the bench's dut is {options.design}")

    # Run each release order
    for order in ORDERS:
        print(f"four-state: power-up with resets released {order.replace('_', ' ')}")
        log_path = os.path.join(options.work, f"{order}.log")
        with open(log_path, "w") as log:
            process = subprocess.Popen(["vvp", "-n", image, f"+order={order}"], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            lines = []
            for line in process.stdout:
                log.write(line)
                if line.startswith("four-state:"):
                    lines.append(line.strip())
                    print("  " + line.strip(), flush=True)
            status = process.wait()
        if status != 0:
            fail(f"{order}: vvp exited with status {status}, see {log_path}")
        elif not lines or lines[-1] != "four-state: PASS":
            fail(f"{order}: the bench did not pass, see {log_path}")

    print(f"four-state: finished in {time.time() - started:.1f} s")
    finish()


if __name__ == "__main__":
    main()
