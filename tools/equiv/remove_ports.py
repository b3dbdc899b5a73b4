#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# remove_ports.py  turn top-level outputs of a netlist into wires
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
        names.remove(port)

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # The nets stay, driven as before, so only the declaration changes.
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is declared {count} times as an output")

    new_header = f"module {args.top} (" + ",\n    ".join(names) + ");"
    text = text[:header.start()] + new_header + body + text[body_end:]

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
