#!/usr/bin/env python3
"""Puts the wiring of the rerouted nets, from the scratch routing session, into the patched layout.

Every other line of the patched DEF is kept as it is. The routed nets must use only vias that the
patched DEF or the technology defines and must stay inside the window in which other wires were
held as obstacles.
"""
import argparse
import re
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return start, end


def net_entries(lines, start, end):
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if match:
            current = match.group(1)
            entries[current] = [line]
            order.append(current)
        elif current is not None:
            entries[current].append(line)
    return entries, order


def via_names(lines):
    start, end = sections(lines, "VIAS")
    return {match.group(1) for line in lines[start:end] for match in [re.match(r"\s*- (\S+)", line)] if match}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in DEF units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    window = [int(value) for value in args.window.split(",")]

    start, end = sections(patched, "NETS")
    patched_nets, order = net_entries(patched, start, end)
    routed_start, routed_end = sections(routed, "NETS")
    routed_nets, _ = net_entries(routed, routed_start, routed_end)

    known_vias = via_names(patched) | set(re.findall(r"^VIA (\S+)", open(args.tech_lef).read(), re.M))
    failures = []
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = escaped if escaped in routed_nets else name
        if key not in routed_nets or key not in patched_nets:
            failures.append(f"{name}: not in both layouts")
            continue
        # Patches (RECT) are given relative to the last point, so they are left out of the checks.
        text = re.sub(r"RECT (\S+ )?\( [^)]* \)", "", " ".join(routed_nets[key]))
        if "+ ROUTED" not in text and len(re.findall(r"\( \S+ \S+ \)", text.split("+")[0])) > 1:
            failures.append(f"{name}: not routed")
        for via in re.findall(r"\)\s+(\w+)(?=\s)", text):
            if via not in known_vias and not via.startswith(("M", "NEW")):
                failures.append(f"{name}: via {via} is not defined")
        for x, y in re.findall(r"\( (-?\d+) (-?\d+)", text):
            if not (window[0] <= int(x) <= window[2] and window[1] <= int(y) <= window[3]):
                failures.append(f"{name}: wire at ({x} {y}) outside the window")
                break
        patched_nets[key] = routed_nets[key]
    if failures:
        sys.exit("eco_splice: " + "; ".join(failures[:20]))

    out = patched[:start + 1]
    for name in order:
        out.extend(patched_nets[name])
    out.extend(patched[end:])
    open(args.out, "w").write("\n".join(out))
    print(f"eco_splice: {len(names)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
