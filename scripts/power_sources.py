#!/usr/bin/env python3
"""Write the [power] block of signoff/fleabane_tlb.toml from the top's final DEF.

The chip grid feeds the block at points on each M9 strap every 50 um (Fleabane-TLB
specification, section Power). This script reads the vertical M9 stripes of VDD and VSS from
the DEF's SPECIALNETS and prints one source at each strap's centre line for y = first, first +
pitch, ... within the die. Its output replaces the [power] block by hand.

    python3 scripts/power_sources.py build/fleabane_tlb/final.def > block.toml

It fails on a DEF without both nets' M9 stripes.
"""
import argparse
import re
import sys


def read_stripes(path):
    """Returns the units per micron, the die height in microns and, for each supply net, the x of
    its vertical M9 stripes in microns."""
    units = None
    height = None
    stripes = {}
    net = None
    in_special = False
    with open(path) as lines:
        for line in lines:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if height is None:
                found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    height = int(found.group(4)) - int(found.group(2))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
                continue
            found = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found and net is not None:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                if x0 == x1 and y0 != y1:
                    stripes.setdefault(net, set()).add(x0)
    if units is None or height is None:
        sys.exit(f"power_sources: no UNITS or DIEAREA in {path}")
    return units, height / units, {net: sorted(x / units for x in xs) for net, xs in stripes.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--first", type=float, default=25.0, help="y of the first point (um)")
    parser.add_argument("--pitch", type=float, default=50.0, help="distance between points (um)")
    parser.add_argument("--nets", default="VDD,VSS")
    options = parser.parse_args()

    units, height, stripes = read_stripes(options.def_file)
    rows = []
    y = options.first
    while y <= height:
        rows.append(y)
        y += options.pitch
    print("[power]")
    for net in options.nets.split(","):
        if not stripes.get(net):
            sys.exit(f"power_sources: no vertical M9 stripes of {net} in {options.def_file}")
        print(f"sources.{net} = [")
        for x in stripes[net]:
            points = ", ".join(f'["M9", {x:.3f}, {y:.1f}]' for y in rows)
            print(f"    {points},")
        print("]")


if __name__ == "__main__":
    main()
