#!/usr/bin/env python3
# SLVT share of the final netlist

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader

LIMIT_PCT = 32.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--design", default=os.environ.get("DESIGN", "cjt_reconstructor"))
    parser.add_argument("--macros", default="fakeregfile_128x64,fakeram7_256x32")
    options = parser.parse_args()
    macros = set(options.macros.split(","))

    # Read the netlist
    print(f"slvt: reading {options.netlist}")
    try:
        design = netlist_reader.Netlist(options.netlist)
    except netlist_reader.NetlistError as error:
        print(f"slvt: FAIL {error}")
        print("SLVT SHARE FAIL")
        sys.exit(1)
    if design.module != options.design:
        print(f"slvt: FAIL top module is {design.module}, expected {options.design}")
        print("SLVT SHARE FAIL")
        sys.exit(1)

    # Count the standard cells by flavour
    flavours = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    macro_count = 0
    unknown = {}
    for master, _ in design.instances.values():
        family, flavour = netlist_reader.Netlist.split_master(master)
        if master in macros:
            macro_count += 1
        elif flavour is None:
            unknown[master] = unknown.get(master, 0) + 1
        elif family.startswith(PHYSICAL_ONLY):
            physical += 1
        else:
            flavours[flavour] += 1
    cells = sum(flavours.values())
    print(f"slvt: {len(design.instances)} instances: {cells} standard cells, {physical} tap, fill and decap cells, "
          f"{macro_count} macros")
    if unknown:
        names = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items()))
        print(f"slvt: FAIL masters of no known flavour: {names}")
        print("SLVT SHARE FAIL")
        sys.exit(1)
    if cells == 0:
        print("slvt: FAIL no standard cells")
        print("SLVT SHARE FAIL")
        sys.exit(1)

    # Compare the share with the limit
    share = 100.0 * flavours["SL"] / cells
    print(f"slvt: SLVT {flavours['SL']}, LVT {flavours['L']}, RVT {flavours['R']}")
    print(f"slvt: SLVT share {share:.2f}% of {cells} cells, limit {LIMIT_PCT:.0f}%")
    if share > LIMIT_PCT:
        print("SLVT SHARE FAIL")
        sys.exit(1)
    print("SLVT SHARE PASS")


if __name__ == "__main__":
    main()
