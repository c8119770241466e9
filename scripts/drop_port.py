import argparse
import re
import sys


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_port: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {top} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # The port becomes a wire of the same width, so its drivers stay legal.
    end = re.search(r"\bendmodule\b", text[header.start():])
    body_start = header.start()
    body_end = body_start + end.start()
    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
    if count != 1:
        sys.exit(f"drop_port: output {port} of {top} not declared once")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one output port of its top turned into a wire.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(drop_port(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
