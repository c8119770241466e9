import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<space>\s+)
""", re.S | re.X)

BUFFER_PREFIXES = ("BUF", "HB", "CKBUF")
INVERTER_PREFIXES = ("INV", "CKINV")


# NETLIST READING
def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected}, found {value} at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth == 0:
                return

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def reference(self):
        # One net, one bit of a bus, a constant or a concatenation, as a list of bit names (MSB first).
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.reference())
                if self.take() == "}":
                    return bits
        if self.tokens[self.position][0] == "number":
            return ["'const"]
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.reference()
                self.take("=")
                right = self.reference()
                self.take(";")
                module.assigns.append((left, right))
            elif self.tokens[self.position][0] == "name" and self.peek(1) not in ("=", "("):
                self.instance(module)
            else:
                self.skip_statement()

    def declaration(self, module):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        bits = None
        if self.peek() == "[":
            bits = self.range()
        while True:
            name = self.take()
            if kind != "wire":
                module.direction[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.reference() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro is not None:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


# CONNECTIVITY
def expand(module, bits):
    # A whole bus named without an index stands for all of its bits, MSB first.
    expanded = []
    for bit in bits:
        if bit in module.ranges:
            high, low = module.ranges[bit]
            step = -1 if high >= low else 1
            expanded.extend(f"{bit}[{index}]" for index in range(high, low + step, step))
        else:
            expanded.append(bit)
    return expanded


def port_bits(module, port):
    return expand(module, [port])


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.memo = {}

    def is_scan_flop(self, master):
        return master in self.cells and "SI" in self.cells[master]

    def driver_index(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in port_bits(module, port):
                    drivers.setdefault(bit, []).append(("port", bit))
        for left, right in module.assigns:
            left = expand(module, left)
            right = expand(module, right)
            for target, source in zip(left, right):
                drivers.setdefault(target, []).append(("assign", source))
        for instance in module.instances:
            child = self.modules.get(instance.master)
            for pin, bits in instance.pins.items():
                bits = expand(module, bits)
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    for child_bit, net in zip(port_bits(child, pin), bits):
                        drivers.setdefault(net, []).append(("child", instance, child_bit))
                elif self.cells.get(instance.master, {}).get(pin) == "output":
                    for net in bits:
                        drivers.setdefault(net, []).append(("cell", instance, pin))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net):
        """Walks back from a net to an input port through buffers, inverters and scan flops."""
        key = (module.name, net)
        if key in self.memo:
            return self.memo[key]
        drivers = self.driver_index(module)
        flops = []
        inversions = 0
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = ("open", f"loop at {module.name}/{net}")
                break
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                result = ("open", f"{module.name}/{net} has {len(found)} drivers")
                break
            kind, *where = found[0]
            if kind == "port":
                result = ("complete", where[0])
            elif kind == "assign":
                net = where[0]
            elif kind == "cell":
                instance, pin = where
                master = instance.master
                if self.is_scan_flop(master):
                    flops.append(instance.name)
                    inversions += pin == "QN"
                    net = next(iter(expand(module, instance.pins.get("SI", []))), None)
                elif master.startswith(BUFFER_PREFIXES):
                    net = next(iter(expand(module, instance.pins.get("A", []))), None)
                elif master.startswith(INVERTER_PREFIXES):
                    inversions += 1
                    net = next(iter(expand(module, instance.pins.get("A", []))), None)
                else:
                    result = ("open", f"{module.name}/{instance.name} ({master}) drives {net}")
                if net is None and result is None:
                    result = ("open", f"{module.name}/{instance.name} has an open scan input")
            else:
                instance, child_bit = where
                child = self.modules[instance.master]
                status, detail, child_flops, child_inversions = self.trace(child, child_bit)
                flops.extend(f"{instance.name}/{flop}" for flop in child_flops)
                inversions += child_inversions
                if status != "complete":
                    result = (status, f"{instance.name}: {detail}")
                    break
                port = detail.partition("[")[0]
                bits = expand(module, instance.pins.get(port, []))
                position = port_bits(child, port).index(detail)
                net = bits[position] if position < len(bits) else None
                if net is None:
                    result = ("open", f"{instance.name}/{detail} is not connected")
        self.memo[key] = (result[0], result[1], flops, inversions)
        return self.memo[key]

    def scan_flops(self, module, prefix=""):
        found = []
        for instance in module.instances:
            if instance.master in self.modules:
                found.extend(self.scan_flops(self.modules[instance.master], f"{prefix}{instance.name}/"))
            elif self.is_scan_flop(instance.master):
                found.append(prefix + instance.name)
        return found


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True, help="one line a chain: index, length, inversion or -1")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        with open(path) as netlist:
            modules.update(Parser(tokenize(netlist.read())).modules())
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top}")
    design = Design(modules, read_lef_directions(arguments.lef))
    top = modules[arguments.top]

    # CHAINS
    outputs = port_bits(top, "scan_out")
    chains = []
    on_chain = {}
    faults = 0
    for output in sorted(outputs, key=lambda bit: int(bit.split("[")[1].rstrip("]"))):
        index = int(output.split("[")[1].rstrip("]"))
        status, detail, flops, inversions = design.trace(top, output)
        if status == "complete" and detail != f"scan_in[{index}]":
            status, detail = "open", f"ends at {detail}"
        if status != "complete":
            faults += 1
            print(f"chain {index}: OPEN after {len(flops)} flops from {output}: {detail}")
        chains.append((index, len(flops), inversions % 2 if status == "complete" else -1))
        for flop in flops:
            on_chain.setdefault(flop, []).append(index)

    # COVERAGE
    flops = design.scan_flops(top)
    missing = [flop for flop in flops if flop not in on_chain]
    shared = [flop for flop, found in on_chain.items() if len(found) > 1]
    if missing:
        faults += 1
        print(f"{len(missing)} scan flops are on no chain, first {missing[0]}")
    if shared:
        faults += 1
        print(f"{len(shared)} scan flops are on several chains, first {shared[0]}")

    with open(arguments.out, "w") as table:
        for index, length, parity in chains:
            table.write(f"{index} {length} {parity}\n")
    for index, length, parity in chains:
        print(f"chain {index:2d}: {length:5d} flops, inversion {parity}")
    print(f"{len(flops)} scan flops, {len(chains)} chains, {faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
