#!/usr/bin/env python3
# Clock-path slew at every corner and mode

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

MODES = ["func", "shift"]
CORNERS = ["SS", "FF", "TT"]
SESSION = "scripts/clock_slew.tcl"


def finish(failures):
    if failures:
        print(f"CLOCK SLEW FAIL ({len(failures)} failures)")
        sys.exit(1)
    print("CLOCK SLEW PASS")
    sys.exit(0)


# Join continued lines and drop comments, so that each command is one line
def commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


# Gather a mode file and the constraint files that it sources from its own folder
def level_files(path, found):
    if path in found:
        return
    found.append(path)
    if not os.path.isfile(path):
        return
    folder = os.path.dirname(path)
    for line in commands(path):
        match = re.match(r"source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]", line)
        if match:
            level_files(os.path.join(folder, match.group(1)), found)


def main():
    parser = argparse.ArgumentParser(description="Slew on the clock tree where the SDC limits it")
    parser.add_argument("--design", default=os.environ.get("DESIGN", "cjt_reconstructor"))
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--layout", default="build/flow/6_final.odb")
    parser.add_argument("--work", default="build/checks/clock_slew")
    parser.add_argument("--parasitics", default="extract", choices=["extract", "placement"])
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    started = time.time()
    failures = []

    # Look for a clock-path transition limit in the level's SDC
    # Only the level's mode files and what they source count, since the folder also holds other levels' files.
    mode_files = [os.path.join(options.constraints, f"{options.design}_{mode}.sdc") for mode in MODES]
    missing = [path for path in mode_files if not os.path.isfile(path)]
    if missing:
        print(f"clock_slew: FAIL {', '.join(missing)} missing")
        finish(["missing SDC"])
    files = []
    for path in mode_files:
        level_files(path, files)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"clock_slew: FAIL {', '.join(missing)} sourced but missing")
        finish(["missing SDC"])
    limits = []
    for path in files:
        for line in commands(path):
            if re.match(r"set_max_transition\b", line) and "-clock_path" in line.split():
                limits.append(f"{path}: {line}")
    print(f"clock_slew: reading {len(files)} SDC files of {options.design} in {options.constraints}")
    if not limits:
        print("clock_slew: no SDC sets set_max_transition -clock_path, so no clock-path slew limit applies")
        print("CLOCK SLEW N/A (no set_max_transition -clock_path in the SDC)")
        sys.exit(0)
    for limit in limits:
        print(f"clock_slew: limit {limit}")

    # Measure each corner and mode in a session of its own
    if shutil.which("openroad") is None:
        print("clock_slew: FAIL openroad is not installed")
        finish(["no openroad"])
    os.makedirs(options.work, exist_ok=True)
    environment = dict(os.environ, LAYOUT_DB=options.layout, SDC_DIR=options.constraints,
                       PARASITICS=options.parasitics, DESIGN=options.design)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    for mode in MODES:
        for corner in CORNERS:
            log_path = os.path.join(options.work, f"{mode}_{corner}.log")
            command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(options.threads), SESSION]
            with open(log_path, "w") as log:
                process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                           env=dict(environment, MODE=mode, CORNER=corner))
                lines = []
                for line in process.stdout:
                    log.write(line)
                    if line.startswith(("clock_slew:", "CLOCK SLEW")):
                        lines.append(line.strip())
                        if line.startswith("clock_slew:") and "reading" not in line:
                            print(line, end="", flush=True)
                status = process.wait()
            if status != 0 or not lines or lines[-1] != "CLOCK SLEW PASS":
                failures.append(f"{mode} {corner}")
                if not any("FAIL" in line for line in lines):
                    print(f"clock_slew: FAIL {mode} {corner}: the session ended without a result, see {log_path}")

    print(f"clock_slew: finished in {time.time() - started:.0f} s")
    finish(failures)


if __name__ == "__main__":
    main()
