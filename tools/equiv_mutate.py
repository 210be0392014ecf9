#!/usr/bin/env python3
"""Copy a netlist with one XOR2 turned into an XNOR2 of the same size, or the reverse."""

import argparse
import re
import sys

SWAP = {"XOR2": "XNOR2", "XNOR2": "XOR2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="instance to change, else the first XOR2 or XNOR2")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Cell and instance name at the start of an instance
    pattern = re.compile(r"^(\s*)(XN?OR2)(x\w+_ASAP7_75t_\w+)(\s+)(\\\S+|\w+)", re.M)
    for match in pattern.finditer(text):
        if args.instance is None or match.group(5) == args.instance:
            break
    else:
        sys.exit(f"{args.netlist}: no XOR2 or XNOR2 instance {args.instance or ''}".rstrip())

    old_cell = match.group(2) + match.group(3)
    new_cell = SWAP[match.group(2)] + match.group(3)
    start, end = match.span(2)
    text = text[:start] + SWAP[match.group(2)] + text[end:]
    print(f"{match.group(5)}: {old_cell} -> {new_cell}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
