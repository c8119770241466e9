import argparse
import re
import sys

# Cells without logic, which one netlist may keep and the other leave out.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# Gives the module's cells with their connections and its assigns, each as one normalized statement.
def statements(path, top):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\bendmodule\b", text, re.S)
    if module is None:
        sys.exit(f"same_netlist: no module {top} in {path}")
    body = module.group(1)
    found = set()
    physical = 0
    # The first statement is the port list.
    for statement in body.split(";")[1:]:
        words = " ".join(statement.split())
        if not words or re.match(r"^(input|output|inout|wire)\b", words):
            continue
        if words.startswith("assign "):
            found.add(words)
            continue
        cell = re.match(r"^(\S+) (\S+) \((.*)\)$", words)
        if cell is None:
            sys.exit(f"same_netlist: {path}: unread statement {words[:80]}")
        master, name, pins = cell.groups()
        if PHYSICAL.match(master):
            physical += 1
            continue
        connections = sorted(re.split(r", (?=\.)", pins.strip()))
        found.add(f"{master} {name} " + " ".join(connections))
    return found, physical


parser = argparse.ArgumentParser(description="Compare the cells and connections of two netlists of one module.")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

first, first_physical = statements(arguments.first, arguments.top)
second, second_physical = statements(arguments.second, arguments.top)
only_first = sorted(first - second)
only_second = sorted(second - first)
print(f"same_netlist: {arguments.first}: {len(first)} statements and {first_physical} cells without logic")
print(f"same_netlist: {arguments.second}: {len(second)} statements and {second_physical} cells without logic")
for statement in only_first[:5]:
    print(f"only in {arguments.first}: {statement[:160]}")
for statement in only_second[:5]:
    print(f"only in {arguments.second}: {statement[:160]}")
if only_first or only_second:
    print(f"SAME NETLIST FAIL: {len(only_first)} and {len(only_second)} statements differ")
    sys.exit(1)
print(f"SAME NETLIST PASS: {arguments.top}")
