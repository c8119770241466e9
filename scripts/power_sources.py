#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib


def read_stripes(path):
    """Returns the die width and height and, for each supply net, the x of its vertical M9 stripes,
    all in microns."""
    units = None
    die = None
    stripes = {}
    net = None
    in_special = False
    with open(path) as lines:
        for line in lines:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if die is None:
                found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    x0, y0, x1, y1 = (int(value) for value in found.groups())
                    die = (x1 - x0, y1 - y0)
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
    if units is None or die is None:
        sys.exit(f"power_sources: no UNITS or DIEAREA in {path}")
    width, height = (size / units for size in die)
    return width, height, {net: sorted(x / units for x in xs) for net, xs in stripes.items()}


def strap_points(stripes, nets, height, first, pitch):
    rows = []
    y = first
    while y <= height:
        rows.append(y)
        y += pitch
    return {net: [(x, y) for x in stripes[net] for y in rows] for net in nets}


# The bumps stand on a square array, and along each row and column the nets alternate. Each bump
# lands on the nearest M9 strap of its own net at its own y.
def bump_points(stripes, nets, width, height, pitch, origin):
    x0, y0 = origin
    points = {net: [] for net in nets}
    for column in range(math.ceil(-x0 / pitch), math.floor((width - x0) / pitch) + 1):
        for row in range(math.ceil(-y0 / pitch), math.floor((height - y0) / pitch) + 1):
            x = x0 + column * pitch
            y = y0 + row * pitch
            net = nets[(column + row) % len(nets)]
            strap = min(stripes[net], key=lambda strap_x: abs(strap_x - x))
            if abs(strap - x) > pitch / 2:
                sys.exit(f"power_sources: no M9 strap of {net} under the bump at ({x:.3f}, {y:.3f})")
            points[net].append((strap, y))
    for net in nets:
        if not points[net]:
            sys.exit(f"power_sources: no bump of {net} falls on the die at a {pitch} um pitch")
    return points


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{key} = {toml_value(item)}" for key, item in value.items()) + " }"
    sys.exit(f"power_sources: cannot write the value {value!r}")


# The base configuration is written back with the replaced file left out of its includes. Its
# own [power] table would clash with the new sources, so it must have none.
def base_lines(path, replaced):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    includes = config.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    if replaced not in includes:
        sys.exit(f"power_sources: {path} does not include {replaced}")
    if "power" in config:
        sys.exit(f"power_sources: {path} has a [power] table of its own")
    config["include"] = [name for name in includes if name != replaced]
    lines = []
    tables = []
    for key, value in config.items():
        if isinstance(value, dict):
            tables.append((key, value))
        elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
            tables.extend((f"[{key}]", item) for item in value)
        else:
            lines.append(f"{key} = {toml_value(value)}")
    for key, value in tables:
        lines.append("")
        lines.append(f"[{key}]")
        lines.extend(f"{name} = {toml_value(item)}" for name, item in value.items())
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Writes the IR check's feed points on the M9 straps of the top's final DEF: "
        "points every --pitch um along each strap, or with --bump-pitch only under a bump array.")
    parser.add_argument("def_file")
    parser.add_argument("--first", type=float, default=25.0, help="y of the first point on each strap (um)")
    parser.add_argument("--pitch", type=float, default=50.0, help="distance between points on a strap (um)")
    parser.add_argument("--bump-pitch", type=float, help="pitch of a square bump array, nets alternating (um)")
    parser.add_argument("--bump-origin", help="x,y of a bump of the first net (um); default half a pitch from the "
                        "die's lower left corner")
    parser.add_argument("--base", help="configuration to write out whole ahead of the [power] block")
    parser.add_argument("--replace", help="included file of the base whose sources the block replaces")
    parser.add_argument("--nets", default="VDD,VSS")
    options = parser.parse_args()

    nets = options.nets.split(",")
    width, height, stripes = read_stripes(options.def_file)
    for net in nets:
        if not stripes.get(net):
            sys.exit(f"power_sources: no vertical M9 stripes of {net} in {options.def_file}")

    if options.bump_pitch is None:
        points = strap_points(stripes, nets, height, options.first, options.pitch)
        header = []
    else:
        if options.bump_pitch <= 0:
            sys.exit("power_sources: the bump pitch must be positive")
        origin = (options.bump_pitch / 2, options.bump_pitch / 2)
        if options.bump_origin:
            try:
                origin = tuple(float(value) for value in options.bump_origin.split(","))
            except ValueError:
                origin = ()
            if len(origin) != 2:
                sys.exit(f"power_sources: --bump-origin takes x,y in um, not {options.bump_origin}")
        points = bump_points(stripes, nets, width, height, options.bump_pitch, origin)
        counts = ", ".join(f"{len(points[net])} {net}" for net in nets)
        header = [f"# Bumps at a {options.bump_pitch:g} um pitch from ({origin[0]:g}, {origin[1]:g}) um, "
                  f"{counts}, each on the nearest M9 strap of its net."]

    if bool(options.base) != bool(options.replace):
        sys.exit("power_sources: --base and --replace go together")
    if options.base:
        print("\n".join(base_lines(options.base, options.replace)))
        print()

    print("\n".join(header + ["[power]"]))
    for net in nets:
        print(f"sources.{net} = [")
        rows = {}
        for x, y in points[net]:
            rows.setdefault(x, []).append(f'["M9", {x:.3f}, {y:.1f}]')
        for x in sorted(rows):
            print(f"    {', '.join(rows[x])},")
        print("]")


if __name__ == "__main__":
    main()
