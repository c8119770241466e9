#!/usr/bin/env python3
"""Give the patched top's synthesized netlist the scan of the routed netlist that it patches.

The ECO carries the new netlist into the routed database, and the tool that does so changes every
register, block and port input until it has the new netlist's signal. Synthesis has no scan, so each
register is given the scan flop of the same drive that the routed netlist holds for it, with its
scan input on the register that comes before it in that netlist's chains, and each top chain's scan
output on the chain's last register. The scan enable is the port itself; buffers of the routed
netlist on it and on the chains keep their function and stay.

    python3 scripts/eco_scan_netlist.py --routed final.v --synthesized synth.v --out synth_scan.v

It fails when a register of one netlist is missing from the other, or when a chain of the routed
netlist passes through anything but buffers between two registers.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "L", "H"}


def statements(path):
    """Yields the module's statements, without comments, as single strings."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    # Escaped names end at white space and may hold any other character, so split by hand.
    statement = []
    escaped = False
    for character in body:
        if escaped:
            escaped = not character.isspace()
        elif character == "\\":
            escaped = True
        elif character == ";":
            yield "".join(statement).strip()
            statement = []
            continue
        statement.append(character)
    if "".join(statement).strip():
        raise SystemExit(f"{path}: text after the last statement")


def instances(path):
    """Returns {instance: (cell, {pin: net})} for the cells of a flat netlist."""
    found = {}
    for statement in statements(path):
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"{path}: cannot read statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        found[name.strip()] = (cell, pins)
    return found


def is_register(cell):
    return cell.startswith(("DFFHQN", "SDFH"))


def chain_predecessors(routed):
    """Returns, for each scan flop and scan output port of the routed netlist, the register or
    scan input port that feeds it through buffers alone."""
    drivers = {}
    for name, (cell, pins) in routed.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell, pins)

    def source(net):
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return net
            if net not in drivers:
                raise SystemExit(f"routed netlist: scan net {net} has no driver")
            name, cell, pins = drivers[net]
            if is_register(cell):
                return name
            if not cell.startswith("BUF"):
                raise SystemExit(f"routed netlist: scan path through {cell} {name}")
            net = pins["A"]

    predecessors = {}
    for name, (cell, pins) in routed.items():
        if cell.startswith("SDFH"):
            predecessors[name] = source(pins["SI"])
    for net, (name, cell, pins) in drivers.items():
        if re.fullmatch(r"scan_out\[[0-3]\]", net):
            predecessors[net] = source(pins["A"]) if cell.startswith("BUF") else name
    return predecessors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    routed = instances(arguments.routed)
    synthesized = instances(arguments.synthesized)
    routed_registers = {name: cell for name, (cell, _) in routed.items() if is_register(cell)}
    new_registers = {name: pins for name, (cell, pins) in synthesized.items() if is_register(cell)}
    missing = sorted(set(routed_registers) ^ set(new_registers))
    if missing:
        raise SystemExit(f"registers in only one netlist: {' '.join(missing[:20])}")
    predecessors = chain_predecessors(routed)

    def scan_source(name):
        source = predecessors[name]
        return source if source.startswith("scan_in") else new_registers[source]["QN"]

    # Registers take the routed scan flop; the top's scan outputs leave their ties for the chains.
    lines = open(arguments.synthesized).read().split("\n")
    output = []
    index = 0
    swapped = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(\s*)(DFFHQN\w+)\s+(\\\S+)\s*\($", line)
        if match:
            indent, _, name = match.groups()
            output.append(f"{indent}{routed_registers[name]} {name}  (")
            output.append(f"{indent}  .SE(scan_en),")
            output.append(f"{indent}  .SI({scan_source(name)}),")
            swapped += 1
            index += 1
            continue
        port = re.match(r"^(\s*)\.Y\((scan_out\[[0-3]\])\),$", line)
        if port:
            output.append(line)
            following = re.match(r"^(\s*)\.A\((\S+)\)$", lines[index + 1])
            if not following:
                raise SystemExit(f"synthesized netlist: unexpected driver of {port.group(2)}")
            output.append(f"{following.group(1)}.A({scan_source(port.group(2))})")
            index += 2
            continue
        output.append(line)
        index += 1

    if swapped != len(new_registers):
        raise SystemExit(f"swapped {swapped} of {len(new_registers)} registers")
    open(arguments.out, "w").write("\n".join(output))
    print(f"{swapped} registers given scan, {sum(1 for key in predecessors if key.startswith('scan_out'))} scan outputs")


if __name__ == "__main__":
    sys.exit(main())
