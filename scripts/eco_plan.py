#!/usr/bin/env python3
"""Plans a metal-only change: where the patch's ports meet the routed netlist.

The patch is a small netlist synthesized onto spare cell types. Its inputs are taken from existing
nets (a register's output, or the reset tree), and its outputs replace the reset of a set of
registers: the reset tree is cut where every register beyond the cut is one of the set.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def parse_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def parse_positions(path):
    positions = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return positions


def register_name(cell):
    return cell.split("$")[0]


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.cones = {}

    def master(self, cell):
        return self.cells[cell][0]

    def output(self, cell):
        for pin, net in self.cells[cell][1].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def find_register(self, name):
        found = [cell for cell in self.cells if register_name(cell) == name and REGISTER.match(self.master(cell))]
        if len(found) != 1:
            sys.exit(f"eco_plan: register {name} found {len(found)} times")
        return found[0]

    # Registers that a gate's output reaches through logic, as (register, pin).
    def cone(self, cell):
        if cell in self.cones:
            return self.cones[cell]
        self.cones[cell] = set()
        reached = set()
        net = self.output(cell)
        for load, pin in self.loads.get(net, []):
            if REGISTER.match(self.master(load)):
                reached.add((register_name(load), pin))
            else:
                reached |= self.cone(load)
        self.cones[cell] = reached
        return reached


def buffer_tree(netlist, root_net):
    """Nets of a buffer tree from its root net, with their polarity (True = as the root)."""
    tree = {}
    stack = [(root_net, True)]
    while stack:
        net, same = stack.pop()
        tree[net] = same
        for cell, pin in netlist.loads[net]:
            master = netlist.master(cell)
            if BUFFER.match(master) or INVERTER.match(master):
                stack.append((netlist.output(cell), same != bool(INVERTER.match(master))))
    return tree


def plan_cuts(netlist, root_net, root_high, targets):
    """Cuts of the reset tree. Each cut is a load pin and the polarity of its net (True = active high).
    The tree's nets ahead of the cuts are returned with their polarity."""
    cuts = []
    shared = set()
    tree = {}
    stack = [(root_net, root_high)]
    while stack:
        net, high = stack.pop()
        tree[net] = high
        for cell, pin in netlist.loads[net]:
            master = netlist.master(cell)
            if REGISTER.match(master):
                reached = {(register_name(cell), pin)}
            else:
                reached = netlist.cone(cell)
            registers = {name for name, _ in reached}
            inside = {name for name in registers if targets(name)}
            if registers and inside == registers and all(p == "D" for _, p in reached):
                cuts.append((cell, pin, net, high))
            elif BUFFER.match(master) or INVERTER.match(master):
                stack.append((netlist.output(cell), high != bool(INVERTER.match(master))))
            elif inside:
                shared |= inside
    return cuts, shared, tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--reset-root", required=True, help="register whose QN is the active-high reset")
    parser.add_argument("--target", action="append", required=True, help="regexp of a register reset by the patch")
    parser.add_argument("--register-input", action="append", default=[], help="PORT=REGISTER, bound to its QN")
    parser.add_argument("--reset-input", required=True, help="patch input bound to the active-high reset")
    parser.add_argument("--reset-n-input", action="append", default=[],
                        help="PORT=OUTPUT: patch input bound to the active-low net of the reset tree whose driver"
                             " is nearest the pins that OUTPUT takes over")
    parser.add_argument("--tree-input", action="append", default=[],
                        help="PORT=NET: patch input bound to the net of NET's buffer tree, in NET's polarity,"
                             " whose driver is nearest the pins that the patch takes over")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout, for the cells' places")
    parser.add_argument("--reset-output", required=True, help="HIGH_PORT,LOW_PORT of the patch")
    parser.add_argument("--keep-input", action="append", default=[], help="patch input left as it is (the clock)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(parse_netlist(args.netlist))
    patterns = [re.compile(pattern) for pattern in args.target]
    targets = lambda name: any(pattern.search(name) for pattern in patterns)
    wanted = {register_name(cell) for cell in netlist.cells
              if REGISTER.match(netlist.master(cell)) and targets(register_name(cell))}
    if not wanted:
        sys.exit("eco_plan: no register matches the targets")

    # RESET TREE
    root = netlist.find_register(args.reset_root)
    root_net = netlist.cells[root][1].get("QN")
    cuts, shared, tree = plan_cuts(netlist, root_net, True, targets)
    covered = set()
    for cell, pin, net, high in cuts:
        if REGISTER.match(netlist.master(cell)):
            covered.add(register_name(cell))
        else:
            covered |= {name for name, _ in netlist.cone(cell)}
    if covered != wanted:
        missing = sorted(wanted - covered)
        sys.exit(f"eco_plan: {len(missing)} target registers not reached by a clean cut, e.g. {missing[:5]};"
                 f" shared gates reach {sorted(shared)[:5]}")
    high_port, low_port = args.reset_output.split(",")

    # The patch's reset is taken from a cut net of active-high polarity that the cuts leave without
    # loads, so that no driver is left open; else from the one that keeps the fewest loads.
    high_nets = collections.Counter(net for _, _, net, high in cuts if high)
    if not high_nets:
        sys.exit("eco_plan: no active-high cut to take the reset from")
    reset_net = min(high_nets, key=lambda net: (len(netlist.loads[net]) - high_nets[net], net))

    # PATCH
    patch = parse_netlist(args.patch)
    bindings = {args.reset_input: reset_net}
    for item in args.register_input:
        port, register = item.split("=", 1)
        net = netlist.cells[netlist.find_register(register)][1].get("QN")
        if not net:
            sys.exit(f"eco_plan: {register} has no QN net")
        bindings[port] = net
    for port in args.keep_input:
        bindings[port] = None
    positions = parse_positions(args.layout)
    for item in args.tree_input:
        port, root = item.split("=", 1)
        pins = [positions[cell] for cell, _, _, _ in cuts]
        x = sum(p[0] for p in pins) / len(pins)
        y = sum(p[1] for p in pins) / len(pins)
        candidates = [net for net, same in buffer_tree(netlist, root).items() if same and net in netlist.driver]
        if not candidates:
            sys.exit(f"eco_plan: the tree of {root} has no buffered net")
        bindings[port] = min(candidates, key=lambda net: (abs(positions[netlist.driver[net][0]][0] - x)
                                                          + abs(positions[netlist.driver[net][0]][1] - y), net))
    for item in args.reset_n_input:
        port, output = item.split("=", 1)
        polarity = output == high_port
        pins = [positions[cell] for cell, _, _, high in cuts if high == polarity]
        if not pins:
            sys.exit(f"eco_plan: no cut for {output}")
        x = sum(p[0] for p in pins) / len(pins)
        y = sum(p[1] for p in pins) / len(pins)
        candidates = [net for net, high in tree.items() if not high and net in netlist.driver]
        if not candidates:
            sys.exit("eco_plan: the reset tree has no active-low net")
        def distance(net):
            px, py = positions[netlist.driver[net][0]]
            return abs(px - x) + abs(py - y), net
        bindings[port] = min(candidates, key=distance)

    gates = []
    for name, (master, pins) in sorted(patch.items()):
        gates.append((name, master, pins))
    ports = {net for _, _, pins in gates for net in pins.values()}
    for port in list(bindings) + [high_port, low_port]:
        if port not in ports:
            sys.exit(f"eco_plan: the patch has no port {port}")

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_plan.py from {args.netlist} and {args.patch}\n")
        out.write("set eco_gates {\n")
        for name, master, pins in gates:
            out.write(f"    {{{{{name}}} {master} {{{' '.join(f'{pin} {{{net}}}' for pin, net in sorted(pins.items()))}}}}}\n")
        out.write("}\n")
        out.write("set eco_bound_nets {\n")
        for port, net in sorted(bindings.items()):
            out.write(f"    {port} {{{net if net else ''}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for cell, pin, net, high in sorted(cuts):
            out.write(f"    {{{{{cell}}} {pin} {{{net}}} {high_port if high else low_port}}}\n")
        out.write("}\n")
    print(f"eco_plan: {len(gates)} patch cells, {len(cuts)} cuts covering {len(covered)} registers, reset from {reset_net}")
    for cell, pin, net, high in sorted(cuts):
        print(f"  cut {cell}/{pin} on {net} ({'high' if high else 'low'})")


if __name__ == "__main__":
    main()
