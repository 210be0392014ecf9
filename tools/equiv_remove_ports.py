#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Top module header
    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"{args.netlist}: no module {args.top}")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    start, end = match.span()
    text = text[:start] + f"module {args.top} ({', '.join(kept)});" + text[end:]

    # The nets stay, since the cells that drove the ports still name them.
    body_end = text.find("endmodule", start)
    body = text[start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire {found.group(2) or ''}{port};", body)
        if count != 1:
            sys.exit(f"{args.netlist}: no single output declaration of {port} in {args.top}")
    text = text[:start] + body + text[body_end:]

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
