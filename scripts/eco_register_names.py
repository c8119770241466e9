#!/usr/bin/env python3
"""Names each spare flop that a metal fix used after the RTL register that it holds.

The layout keeps the spare's own instance name, so that the fix adds and removes no cell. Our
equivalence proof pairs registers by name first, and without this the new register is left to a
search by behaviour that can end without an answer. The register's name is the scope of the
patched logic in the top and the register's name in the patch netlist, without the synthesis
suffix.
"""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--spares", required=True, help="the stage's list of used spares")
    parser.add_argument("--scope", required=True, help="instance path of the patched logic in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    renamed = 0
    for row in csv.DictReader(open(args.spares)):
        if not row["master"].startswith("DFF"):
            continue
        register = args.scope + "." + row["gate"].split("$")[0]
        pattern = re.compile(r"(?<=\s)" + re.escape(row["spare"]) + r"(?=\s*\()")
        text, count = pattern.subn("\\\\" + register.replace("\\", "\\\\") + "$_DFF_P_ ", text)
        if count != 1:
            sys.exit(f"eco_register_names: {row['spare']} found {count} times in {args.netlist}")
        renamed += 1
    if not renamed:
        sys.exit("eco_register_names: the list names no spare flop")
    open(args.out, "w").write(text)
    print(f"eco_register_names: {renamed} spare flops named after their registers")


if __name__ == "__main__":
    main()
