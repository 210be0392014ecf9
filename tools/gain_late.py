#!/usr/bin/env python3
"""Puts one more register on the timing loop's gain signals in a copy of its RTL."""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = r"^\s*(?:input\s+|output\s+)?(?:logic|wire|reg)\b\s*((?:\[[^\]]+\]\s*)*)[^;=]*\b{0}\b"
CLOCK = re.compile(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)\s*\)")
BLOCK_WORD = re.compile(r"\bbegin\b|\bend\b|;")

# Text before a name that makes it the target of a nonblocking assignment and
# not the left side of a comparison
STATEMENT_START = re.compile(r"(^|[;:)]|\bbegin|\belse)\s*$")


class EditError(Exception):
    pass


def code_part(line):
    return line.split("//", 1)[0]


def block_clocks(lines):
    """Clock of the always_ff block that holds each line, else None."""
    clocks = []
    clock = None
    depth = 0
    opened = False
    for line in lines:
        code = code_part(line)
        match = CLOCK.search(code) if clock is None else None
        if match:
            clock, depth, opened = match.group(1), 0, False
            code = code[match.end():]
        clocks.append(clock)
        for word in BLOCK_WORD.finditer(code):
            if clock is None:
                break
            if word.group(0) == "begin":
                depth += 1
                opened = True
            elif word.group(0) == "end":
                depth -= 1
                if depth == 0:
                    clock = None
            elif not opened:
                clock = None
    return clocks


def delay(lines, clocks, name, late):
    if any(re.search(r"\b%s\b" % late, code_part(line)) for line in lines):
        raise EditError("%s is already a name in the file" % late)

    declaration = re.compile(DECLARATION.format(name))
    declared = [i for i, line in enumerate(lines) if declaration.search(code_part(line))]
    if len(declared) != 1:
        raise EditError("%s is declared on %d lines, expected exactly one" % (name, len(declared)))
    width = declaration.search(code_part(lines[declared[0]])).group(1).strip()

    # Reads and assignments
    pattern = re.compile(r"\b%s\b" % name)
    reads = []
    driven = []
    for i, line in enumerate(lines):
        if i == declared[0]:
            continue
        code = code_part(line)
        for match in pattern.finditer(code):
            target = (re.match(r"\s*(\[[^\]]*\])?\s*<=", code[match.end():])
                      and STATEMENT_START.search(code[:match.start()]))
            (driven if target else reads).append((i, match.start()))
    if not reads:
        raise EditError("%s is never read" % name)

    # The extra register takes the clock of the register that it follows. A
    # port has none in this file, so it takes the clock of the registers that
    # read it.
    where = driven if driven else reads
    found = {clocks[i] for i, _ in where}
    if len(found) != 1 or None in found:
        raise EditError("%s is %s under clocks %s, expected one always_ff clock" % (
            name, "assigned" if driven else "read", sorted(str(clock) for clock in found)))

    for i, column in sorted(reads, reverse=True):
        lines[i] = lines[i][:column] + late + lines[i][column + len(name):]
    return width, found.pop(), len(reads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file", type=Path, help="RTL file of the timing loop, edited in place")
    parser.add_argument("names", nargs="+", help="gain signals to delay by one edge")
    args = parser.parse_args()

    text = args.file.read_text()
    lines = text.split("\n")
    try:
        module = [i for i, line in enumerate(lines) if re.match(r"\s*module\b", line)]
        ends = [i for i, line in enumerate(lines) if re.match(r"\s*endmodule\b", line)]
        if len(module) != 1 or len(ends) != 1:
            raise EditError("expected one module, found %d module and %d endmodule lines"
                            % (len(module), len(ends)))
        header_end = next((i for i in range(module[0], ends[0])
                           if re.match(r"\s*\);\s*$", lines[i])), None)
        if header_end is None:
            raise EditError("no line closes the port list of the module")

        clocks = block_clocks(lines)
        delayed = []
        for name in args.names:
            width, clock, count = delay(lines, clocks, name, name + "_late")
            delayed.append((name, width, clock, count))
    except EditError as error:
        print("FAIL  gain_late: %s: %s" % (args.file, error))
        return 1

    # Registers before endmodule, then declarations after the port list
    registers = []
    for clock in dict.fromkeys(clock for _, _, clock, _ in delayed):
        registers.append("  always_ff @(posedge %s) begin" % clock)
        registers += ["    %s_late <= %s;" % (name, name)
                      for name, _, own, _ in delayed if own == clock]
        registers += ["  end", ""]
    lines[ends[0]:ends[0]] = registers
    declarations = ["", "  // Gains one edge late"]
    declarations += ["  logic %s%s_late;" % (width + " " if width else "", name)
                     for name, width, _, _ in delayed]
    lines[header_end + 1:header_end + 1] = declarations

    args.file.write_text("\n".join(lines))
    for name, _, clock, count in delayed:
        print("gain_late: %s: %s delayed by one %s edge, %d read%s moved to %s_late" % (
            args.file, name, clock, count, "" if count == 1 else "s", name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
