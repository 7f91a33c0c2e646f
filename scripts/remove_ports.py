#!/usr/bin/env python3
# ============================================================================
# remove_ports.py
# Copy of a flat netlist without some output ports
# ============================================================================
"""Copy NETLIST to OUTPUT with the named output ports of its top module
taken off. Their drivers stay and drive a wire of the port's name with the
suffix _removed."""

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

    text = open(args.netlist).read()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"remove_ports.py: {args.top} has no port {port}")
        names.remove(port)

        declaration = re.compile(rf"^\s*output\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", re.M)
        found = declaration.search(body)
        if not found:
            sys.exit(f"remove_ports.py: {port} is not declared as an output")
        renamed = f"{port}_removed"
        body = declaration.sub(f" wire {found.group(1) or ''}{renamed};", body, count=1)
        body = re.sub(rf"(?<![\w\\.$]){re.escape(port)}(?=\s*[\[\)\s,;])", renamed, body)

    ports = ",\n    ".join(names)
    result = (text[:header.start()] + f"module {args.top} ({ports});" + body + text[end:])
    open(args.output, "w").write(result)


if __name__ == "__main__":
    main()
