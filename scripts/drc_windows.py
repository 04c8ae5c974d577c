"""DRC windows judged over several signoff draws"""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
GATE_LAYER = (7, 0)


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


# Count the windows that one draw says it ran, from its report
def reported_windows(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    report = json.load(open(path))
    checks = report.get("checks")
    drc = [check for check in checks if check.get("name") == "drc"] if isinstance(checks, list) else \
        [checks.get("drc")] if isinstance(checks, dict) and "drc" in checks else []
    if not drc or drc[0].get("status") != "pass":
        fail(f"{path} has no passing drc check")
    for note in drc[0].get("notes", []):
        found = re.match(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    fail(f"{path} gives no window count")


# Find a window's square from where its small shapes lie
# The draw writes every shape near a window whole, so most small shapes of a window file lie in its own square.
# Gates are used where there are any, and every shape under 2 um otherwise (over a macro).
def window_square(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    gate = layout.find_layer(*GATE_LAYER)
    for layers in ([gate] if gate is not None else [], list(layout.layer_indexes())):
        squares = collections.Counter()
        for layer in layers:
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                if box.width() > 2 or box.height() > 2:
                    continue
                column = min(int(box.center().x / (width / columns)), columns - 1)
                row = min(int(box.center().y / (height / rows)), rows - 1)
                squares[(column, row)] += 1
        total = sum(squares.values())
        if total:
            square, count = squares.most_common(1)[0]
            if count < 0.5 * total:
                fail(f"{path}: no square holds most of its {total} small shapes")
            return square
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="signoff --out folders of runs that include drc")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    width, height = args.die
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    judged = set()
    for folder in args.folders:
        ran, total = reported_windows(folder)
        if total != columns * rows:
            fail(f"{folder}: the report counts {total} windows, the die {columns * rows}")
        files = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if len(files) != ran:
            fail(f"{folder}: {len(files)} window files for {ran} windows run")
        squares = set()
        for path in files:
            square = window_square(path, width, height, columns, rows)
            if square is None:
                fail(f"{path} has no small shapes to place it by")
            squares.add(square)
        if len(squares) != ran:
            fail(f"{folder}: {ran} windows fall on {len(squares)} squares")
        new = squares - judged
        judged |= squares
        print(f"drc_windows: {folder}: {ran} windows, {len(new)} not judged before, {len(judged)} judged so far")

    never = columns * rows - len(judged)
    print(f"drc_windows: map of the die, north up, '#' judged and '.' never judged, {WINDOW_UM:g} um squares")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in judged else "." for column in range(columns)))
    print(f"drc_windows: {len(judged)} of {columns * rows} windows judged in {len(args.folders)} draws, "
          f"{never} never judged")


if __name__ == "__main__":
    main()
