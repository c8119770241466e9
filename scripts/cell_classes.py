#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# CLASSES
# Spare cells are taken by name before anything else, since each is also a flop, a tie or a gate.
# The kit's LEF classes and pins come next, then the names that the flow's steps give the cells
# they insert. Order counts: a clock delay cell is also a clk_ cell. Spares that a metal fix took
# form a class of their own when their list is given.
USED = ("spares, used", "named in the used list")
CLASSES = [
    ("spare cells", "spare_*, ties included"),
    ("scan flops", "master has an SI pin"),
    ("other sequential cells", "master has a CLK pin"),
    ("clock gates", "master has a GCLK pin"),
    ("clock tree buffers", "clkbuf_*, clk_<node>*"),
    ("clock delay cells", "clk_delay_*"),
    ("hold buffers", "hold<n>"),
    ("wire length repeaters", "max_length<n>"),
    ("repair buffers", "load_slew<n>, rebuffer<n>"),
    ("port buffers", "input*, output<n>"),
    ("tie cells", "class TIEHIGH, TIELOW"),
    ("logic from synthesis", "_<n>_"),
    ("logic rebuilt by repair", "remap<n>"),
    ("other logic", "no rule"),
]
APART = [
    ("taps", "class WELLTAP"),
    ("partitions and macros", "class BLOCK"),
    ("fill", "class SPACER"),
]
NAMES = [
    (r"clk_delay_", "clock delay cells"),
    (r"clkbuf_|clk_", "clock tree buffers"),
    (r"hold\d+$", "hold buffers"),
    (r"max_length\d+$", "wire length repeaters"),
    (r"(load_slew|rebuffer)\d+$", "repair buffers"),
    (r"output\d+$|input", "port buffers"),
    (r"remap\d+$", "logic rebuilt by repair"),
    (r"_\d+_$", "logic from synthesis"),
]


def fail(message):
    sys.exit(f"cell_classes: {message}")


USED_HEADER = "spare,master,gate,x_um,y_um,distance_um"


def read_used(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].strip() != USED_HEADER:
        fail(f"{path}:1: the header is not {USED_HEADER}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.strip().split(",")
        try:
            if len(fields) != 6 or not all(fields[:3]):
                raise ValueError
            [float(field) for field in fields[3:]]
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line.strip()}")
        if fields[0] in used:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        used[fields[0]] = fields[1]
    if not used:
        fail(f"{path} lists no spare")
    return used


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue
                if name is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        name = words[1]
                        masters[name] = {"class": None, "size": None, "pins": set()}
                    continue
                if words[:2] == ["END", name]:
                    if masters[name]["class"] is None or masters[name]["size"] is None:
                        fail(f"{path}:{number}: {name} has no CLASS or SIZE")
                    name = None
                elif words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    found = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    if not found:
                        fail(f"{path}:{number}: cannot read {line.strip()}")
                    masters[name]["size"] = (float(found.group(1)), float(found.group(2)))
                elif words[0] == "PIN" and len(words) == 2:
                    masters[name]["pins"].add(words[1])
        if name is not None:
            fail(f"{path}: MACRO {name} has no END")
    return masters


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+;]+)*)\s*;$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


def read_components(path):
    units = None
    expected = None
    components = []
    statement = ""
    start = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if expected is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
                if found:
                    units = int(found.group(1))
                found = re.match(r"COMPONENTS\s+(\d+)\s*;$", text)
                if found:
                    expected = int(found.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                if statement:
                    fail(f"{path}:{start}: component without its closing ';'")
                break
            if not text:
                continue
            if not statement:
                if not text.startswith("-"):
                    fail(f"{path}:{number}: cannot parse {text}")
                start = number
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            found = COMPONENT.match(statement)
            if not found:
                fail(f"{path}:{start}: cannot parse {statement}")
            name, master, options = found.groups()
            place = PLACEMENT.search(options)
            if not place:
                fail(f"{path}:{start}: {name} is not placed")
            components.append((name.replace("\\", ""), master, int(place.group(2)), int(place.group(3)),
                               place.group(4)))
            statement = ""
        else:
            fail(f"{path}: no COMPONENTS section" if expected is None else f"{path}: ends inside COMPONENTS")
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if len(components) != expected:
        fail(f"{path}: COMPONENTS says {expected}, {len(components)} read")
    return units, components


def classify(name, master, used):
    kind = master["class"]
    if name in used:
        return USED[0]
    if name.startswith("spare_"):
        return "spare cells"
    if kind == "BLOCK":
        return "partitions and macros"
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP":
        return "taps"
    if kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie cells"
    if "SI" in master["pins"]:
        return "scan flops"
    if "GCLK" in master["pins"]:
        return "clock gates"
    if "CLK" in master["pins"]:
        return "other sequential cells"
    for pattern, label in NAMES:
        if re.match(pattern, name):
            return label
    return "other logic"


# The spine lies between the south row of partitions, whose centres are below the die's middle,
# and the north row.
def spine_rows(components, masters, units):
    boxes = []
    for name, master_name, x, y, orient in components:
        master = masters[master_name]
        if master["class"] != "BLOCK":
            continue
        width, height = master["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((y / units, y / units + height))
    if not boxes:
        return None
    middle = (min(box[0] for box in boxes) + max(box[1] for box in boxes)) / 2
    south = [top for bottom, top in boxes if (bottom + top) / 2 < middle]
    north = [bottom for bottom, top in boxes if (bottom + top) / 2 >= middle]
    if not south or not north:
        return None
    return max(south), min(north)


def main():
    parser = argparse.ArgumentParser(description="Counts the placed cells of a DEF by class.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the kit, the macros and partitions")
    parser.add_argument("--csv", help="also write the counts here")
    parser.add_argument("--used", help="list of the spares that a metal fix used")
    options = parser.parse_args()

    masters = read_lef(options.lef)
    units, components = read_components(options.def_file)
    missing = sorted({master for _, master, *_ in components if master not in masters})
    if missing:
        fail(f"no LEF for {', '.join(missing[:5])}")
    spine = spine_rows(components, masters, units)

    used = read_used(options.used) if options.used else {}
    classes = ([USED] if options.used else []) + CLASSES
    placed = {name: master_name for name, master_name, *_ in components}
    wrong = []
    for name, master_name in used.items():
        if name not in placed:
            wrong.append(f"{name} is not placed")
        elif not re.fullmatch(r"spare_\d{2}_[A-Za-z0-9]+_\d+", name) or "_tie_" in name:
            wrong.append(f"{name} is not a spare gate or flop")
        elif placed[name] != master_name:
            wrong.append(f"{name} is a {placed[name]}, listed as {master_name}")
    if wrong:
        fail(f"{options.used}: {len(wrong)} of {len(used)} listed spares wrong, first {wrong[0]}")

    counts = {label: [0, 0.0, 0] for label, _ in classes + APART}
    for name, master_name, x, y, orient in components:
        master = masters[master_name]
        entry = counts[classify(name, master, used)]
        entry[0] += 1
        entry[1] += master["size"][0] * master["size"][1]
        if spine and spine[0] <= y / units < spine[1]:
            entry[2] += 1

    if options.used and counts[USED[0]][0] != len(used):
        fail(f"{counts[USED[0]][0]} used spares counted, {len(used)} listed in {options.used}")

    rows = [(label, rule, *counts[label]) for label, rule in classes]
    cells = sum(row[2] for row in rows)
    area = sum(row[3] for row in rows)
    in_spine = sum(row[4] for row in rows)
    print(f"cells of {options.def_file}" + (f", spine from y = {spine[0]:.2f} to {spine[1]:.2f} um" if spine else ""))
    print(f"{'class':26} {'rule':28} {'cells':>8} {'area um2':>10} {'in spine':>9}")
    for label, rule, count, cell_area, spine_count in rows:
        print(f"{label:26} {rule:28} {count:8d} {cell_area:10.1f} {spine_count:9d}")
    print(f"{'placed cells':26} {'':28} {cells:8d} {area:10.1f} {in_spine:9d}")
    for label, rule in APART:
        count, cell_area, spine_count = counts[label]
        print(f"{label:26} {rule:28} {count:8d} {cell_area:10.1f} {spine_count:9d}")

    if options.csv:
        with open(options.csv, "w", newline="") as table:
            writer = csv.writer(table, lineterminator="\n")
            writer.writerow(["class", "cells", "area_um2", "in_spine"])
            for label, _ in classes + APART:
                count, cell_area, spine_count = counts[label]
                writer.writerow([label, count, f"{cell_area:.3f}", spine_count])


if __name__ == "__main__":
    main()
