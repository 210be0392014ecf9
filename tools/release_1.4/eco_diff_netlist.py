#!/usr/bin/env python3
"""Netlist copies for the ECO difference check: a black box of a macro, or registers cut free."""

import argparse
import re
import sys


def write_box(args):
    with open(args.netlist) as source:
        text = source.read()

    header = re.compile(r"^module\s+" + re.escape(args.module) + r"\s*\(.*?\)\s*;", re.S | re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"{args.netlist}: no module {args.module}")
    body_end = text.find("endmodule", match.end())
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text[match.end():body_end], re.M)
    if not declarations:
        sys.exit(f"{args.netlist}: {args.module} declares no ports")

    # Input bits, which are the box pins that the checker compares on each instance
    input_bits = 0
    for declaration in declarations:
        if not declaration.strip().startswith("input"):
            continue
        width = re.search(r"\[(\d+):(\d+)\]", declaration)
        input_bits += abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 1

    with open(args.output, "w") as target:
        target.write(f"// Black box of {args.module}, written from {args.netlist} by tools/eco_diff_netlist.py\n")
        target.write("(* blackbox *)\n")
        target.write(match.group(0) + "\n")
        target.write("\n".join(line.strip() for line in declarations) + "\nendmodule\n")
    print(input_bits)


def read_points(path):
    points = []
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0].strip()
            if line:
                points.append(line)
    if len(set(points)) != len(points):
        sys.exit(f"{path}: a register is listed twice")
    return points


def cut_registers(args):
    with open(args.netlist) as source:
        text = source.read()
    points = read_points(args.points)

    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"{args.netlist}: no module {args.top}")
    body_end = text.find("endmodule", match.end())
    body = text[match.end():body_end]

    # Each listed register is one flop instance, named after it up to the cell suffix
    # that synthesis appends ($_DFFE_PP_ and the like).
    ports = []
    for index, point in enumerate(points):
        instance = re.compile(r"^(\s*\w+\s+)\\" + re.escape(point) + r"\$\S*(\s*\()(.*?)\)\s*;", re.S | re.M)
        found = list(instance.finditer(body))
        if len(found) != 1:
            sys.exit(f"{args.netlist}: {len(found)} flops named {point}")
        port = f"eco_free_{index}"
        pins, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".D({port})", found[0].group(3))
        if count != 1:
            sys.exit(f"{args.netlist}: flop {point} has no single D pin")
        start, end = found[0].span(3)
        body = body[:start] + pins + body[end:]
        ports.append(port)

    names = [name.strip() for name in match.group(1).split(",")]
    declarations = "".join(f" input {port};\n" for port in ports)
    text = (text[:match.start()] + f"module {args.top} ({', '.join(ports + names)});\n" + declarations
            + body + text[body_end:])

    with open(args.output, "w") as target:
        target.write(text)
    print(f"{args.output}: {len(ports)} registers cut free")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    box = commands.add_parser("box", help="write a black box of a module, print its input bits")
    box.add_argument("netlist")
    box.add_argument("output")
    box.add_argument("--module", required=True)
    box.set_defaults(run=write_box)

    cut = commands.add_parser("cut", help="drive each listed register's D pin from a new top input")
    cut.add_argument("netlist")
    cut.add_argument("output")
    cut.add_argument("--top", required=True)
    cut.add_argument("--points", required=True, help="file of register names, one a line")
    cut.set_defaults(run=cut_registers)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
