#!/usr/bin/env python3
"""Puts the routing of the ECO's nets from the scratch session into the patched DEF."""

import argparse
import sys


def sections(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_entries(lines, start, end):
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit("splice: a NETS line outside any net: " + line.rstrip())
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return entries, order


def via_names(entry):
    names = set()
    for line in entry:
        words = line.replace("(", " ").replace(")", " ").split()
        names.update(word for word in words if word.startswith("VIA") or "_via" in word.lower())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    scratch = open(args.scratch).read().splitlines(keepends=True)
    changed = [name for name in open(args.nets).read().split() if name]

    start, end = sections(patched, "NETS")
    entries, order = net_entries(patched, start, end)
    scratch_start, scratch_end = sections(scratch, "NETS")
    routed, _ = net_entries(scratch, scratch_start, scratch_end)

    # Each changed net must come back routed, with the pins it left with
    for name in changed:
        if name not in entries or name not in routed:
            sys.exit(f"splice: net {name} is missing from one of the DEFs")
        pins_before = "".join(entries[name]).split(" + ")[0].split()
        pins_after = "".join(routed[name]).split(" + ")[0].split()
        if pins_before != pins_after:
            sys.exit(f"splice: net {name} has other pins in the routed DEF")
        if not any("+ ROUTED" in line for line in routed[name]):
            sys.exit(f"splice: net {name} came back without wires")
        entries[name] = routed[name]

    # Vias that the router used must be defined in the patched DEF
    via_start, via_end = sections(patched, "VIAS")
    defined = {line.split()[1] for line in patched[via_start + 1:via_end] if line.startswith("    - ")}
    tech_vias = {"VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"}
    for name in changed:
        unknown = via_names(routed[name]) - defined - tech_vias
        if unknown:
            sys.exit(f"splice: net {name} uses vias the patched DEF lacks: {sorted(unknown)}")

    body = [line for name in order for line in entries[name]]
    out = patched[:start + 1] + body + patched[end:]
    open(args.output, "w").write("".join(out))
    print(f"splice: {len(changed)} nets routed, {len(order) - len(changed)} nets as they were")


if __name__ == "__main__":
    main()
