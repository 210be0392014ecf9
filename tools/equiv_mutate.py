#!/usr/bin/env python3
"""Copy a netlist with one XOR2 turned into an XNOR2 of the same size, or another gate into its dual."""

import argparse
import re
import sys

SWAP = {"XOR2": "XNOR2", "XNOR2": "XOR2"}

# Duals with the same pins and sizes in the kit, for a gate picked by --within
DUAL = {"AND2": "OR2", "OR2": "AND2", "AND3": "OR3", "OR3": "AND3", "AND4": "OR4", "OR4": "AND4"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", help="instance to change, else the first XOR2 or XNOR2")
    parser.add_argument("--within", help="change the first XOR2, XNOR2, AND or OR gate whose instance name starts so")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Cell and instance name at the start of an instance
    swap = dict(SWAP, **DUAL) if args.within else SWAP
    cells = "|".join(sorted(swap, key=len, reverse=True))
    pattern = re.compile(r"^(\s*)(" + cells + r")(x\w+_ASAP7_75t_\w+)(\s+)(\\\S+|\w+)", re.M)
    for match in pattern.finditer(text):
        if args.within is not None:
            if match.group(5).lstrip("\\").startswith(args.within):
                break
        elif args.instance is None or match.group(5) == args.instance:
            break
    else:
        sys.exit(f"{args.netlist}: no such instance {args.instance or args.within or ''}".rstrip())

    old_cell = match.group(2) + match.group(3)
    new_cell = swap[match.group(2)] + match.group(3)
    start, end = match.span(2)
    text = text[:start] + swap[match.group(2)] + text[end:]
    print(f"{match.group(5)}: {old_cell} -> {new_cell}")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
