#!/usr/bin/env python3
"""Scan chains of a gate netlist: length and inversions of each, for the shift simulation."""

import argparse
import os
import re
import sys

FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
LOCKUP = re.compile(r"^DLLx")


# Netlist reading
class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.outputs = set()
        self.instances = []
        self.loads = {}
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def normal_net(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        match = re.match(r"(\\\S+)\s*(\[\d+\])?$", expression)
        if match:
            return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", expression)


def split_top(text, separator):
    parts, depth, current = [], 0, []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def pin_connections(body):
    pins = {}
    for item in split_top(body, ","):
        match = re.match(r"\s*\.\s*(\S+?)\s*\((.*)\)\s*$", item, re.S)
        if match:
            pins[match.group(1)] = match.group(2).strip()
    return pins


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            for statement in split_top(match.group(3), ";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                if declaration:
                    for name in split_top(declaration.group(5), ","):
                        name = normal_net(name)
                        if declaration.group(2):
                            module.ranges[name] = (int(declaration.group(3)), int(declaration.group(4)))
                        if declaration.group(1) == "output":
                            module.outputs.update(module.bits(name))
                    continue
                assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if assign:
                    module.instances.append(("assign", "assign", {"A": assign.group(2), "Y": assign.group(1)}))
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if instance:
                    module.instances.append((instance.group(1), instance.group(2),
                                             pin_connections(instance.group(3))))
            modules[module.name] = module
    return modules


def expand(module, expression):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        nets = []
        for part in split_top(expression[1:-1], ","):
            nets.extend(expand(module, part))
        return nets
    net = normal_net(expression)
    if net in module.ranges:
        return module.bits(net)
    return [net]


def build_graph(module, modules):
    module.loads = {}
    module.drivers = {}
    for master, name, pins in module.instances:
        if master == "assign":
            source, target = normal_net(pins["A"]), normal_net(pins["Y"])
            module.loads.setdefault(source, []).append((name, master, "A", target))
            continue
        macro = modules.get(master)
        for pin, expression in pins.items():
            if macro and pin in macro.ranges:
                bits = macro.bits(pin)
                nets = expand(module, expression)
                if len(nets) != len(bits):
                    raise ValueError("%s.%s: %d nets for %d bits" % (name, pin, len(nets), len(bits)))
                for bit, net in zip(bits, nets):
                    module.loads.setdefault(net, []).append((name, master, bit, pins))
                    module.drivers[(name, bit)] = net
            else:
                net = normal_net(expression)
                module.loads.setdefault(net, []).append((name, master, pin, pins))
                module.drivers[(name, pin)] = net


# Chain tracing
def next_hops(module, modules, net, inversions, visited):
    """The chain elements behind a net, through buffers and inverters, with the inversions on the way."""
    hops = []
    if net in module.outputs and re.match(r"scan_out(\[\d+\])?$", net):
        hops.append(("port", net, None, inversions))
    for name, master, pin, pins in module.loads.get(net, []):
        if master == "assign":
            if pins not in visited:
                visited.add(pins)
                hops.extend(next_hops(module, modules, pins, inversions, visited))
        elif FLOP.match(master) and pin == "SI":
            hops.append(("flop", name, pins, inversions))
        elif master in modules and re.match(r"scan_in\[\d+\]$", pin):
            hops.append(("macro", name, (master, pin), inversions))
        elif LOCKUP.match(master) and pin == "D":
            # A lock-up latch between two clock trees passes the bit on in the same shift cycle
            output = normal_net(pins.get("Q", ""))
            if output and output not in visited:
                visited.add(output)
                hops.extend(next_hops(module, modules, output, inversions, visited))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            output = normal_net(pins.get("Y", ""))
            if output and output not in visited:
                visited.add(output)
                extra = 1 if INVERTER.match(master) else 0
                hops.extend(next_hops(module, modules, output, inversions + extra, visited))
    return hops


def trace_chain(module, modules, start, tile_chains):
    """Length, inversions and end of the chain that starts at the net of a scan input."""
    length = 0
    inversions = 0
    net = start
    seen = set()
    path = []
    while True:
        hops = next_hops(module, modules, net, 0, {net})
        if len(hops) != 1:
            described = ", ".join("%s %s" % (hop[0], hop[1]) for hop in hops) or "nothing"
            raise ValueError("%s: net %s after %d flops leads to %s" % (start, net, length, described))
        kind, name, detail, hop_inversions = hops[0]
        inversions += hop_inversions
        if kind == "port":
            return length, inversions, name, path
        if name in seen:
            raise ValueError("%s: the chain runs into %s a second time" % (start, name))
        seen.add(name)
        if kind == "flop":
            length += 1
            inversions += 1
            net = normal_net(detail.get("QN", ""))
            if not net:
                raise ValueError("%s: flop %s drives nothing from QN" % (start, name))
        else:
            master, pin = detail
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            if (master, index) not in tile_chains:
                tile_chains[(master, index)] = trace_macro(modules, master, index)
            tile_length, tile_inversions = tile_chains[(master, index)]
            length += tile_length
            inversions += tile_inversions
            path.append(name)
            net = module.drivers.get((name, "scan_out[%d]" % index))
            if net is None:
                raise ValueError("%s: %s has no net on scan_out[%d]" % (start, name, index))


def trace_macro(modules, master, index):
    module = modules[master]
    build_graph(module, modules)
    length, inversions, end, _ = trace_chain(module, modules, "scan_in[%d]" % index, {})
    if end != "scan_out[%d]" % index:
        raise ValueError("%s chain %d ends at %s" % (master, index, end))
    return length, inversions


def trace(paths, top, plusargs):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        print("FAIL  netlist: %s is missing" % ", ".join(missing))
        return 1
    modules = read_netlists(paths)
    if top not in modules:
        print("FAIL  netlist: no module %s in %s" % (top, " ".join(paths)))
        return 1
    module = modules[top]
    build_graph(module, modules)
    inputs = module.bits("scan_in") if "scan_in" in module.ranges else []
    if not inputs:
        print("FAIL  netlist: %s has no scan_in bus" % top)
        return 1
    passed = failed = 0
    lines = []
    tile_chains = {}
    for bit in sorted(inputs, key=lambda b: int(re.search(r"\[(\d+)\]", b).group(1))):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        try:
            length, inversions, end, path = trace_chain(module, modules, bit, tile_chains)
        except ValueError as error:
            print("FAIL  chain %d: %s" % (index, error))
            failed += 1
            continue
        if end != "scan_out[%d]" % index or length == 0:
            print("FAIL  chain %d: ends at %s after %d flops" % (index, end, length))
            failed += 1
            continue
        through = " through %s" % ", ".join(path) if path else ""
        print("PASS  chain %d: %d flops, %d inversions, to %s%s" % (index, length, inversions, end, through))
        lines.append("+length_%d=%d +invert_%d=%d" % (index, length, index, inversions % 2))
        passed += 1
    print("%d passed, %d failed" % (passed, failed))
    if failed == 0:
        with open(plusargs, "w") as handle:
            handle.write("+chains=%d\n" % len(inputs))
            handle.write("\n".join(lines) + "\n")
    return 0 if failed == 0 else 1


# Bad netlists for the self-test
DAMAGES = {
    # The first scan flop loads its functional input in shift.
    "scan-enable": (r"(SDF[HL]x\w+\s+\S+\s*\([^;]*?\.SE\()([^)]*)(\))", 1),
    # Every clock gate closes in shift, since the bench holds the functional enable low.
    "gate-test-enable": (r"(ICGx\w+\s+\S+\s*\([^;]*?\.SE\()([^)]*)(\))", 0),
    # The first scan flop's SI is tied low.
    "cut": (r"(SDF[HL]x\w+\s+\S+\s*\([^;]*?\.SI\()([^)]*)(\))", 1),
}


def damage(source, target, kind):
    pattern, count = DAMAGES[kind]
    text, made = re.subn(pattern, r"\g<1>1'b0\3", open(source).read(), count=count, flags=re.S)
    if made == 0:
        print("FAIL  damage %s: no place to apply it" % kind)
        return 1
    open(target, "w").write(text)
    print("damaged %s at %d places: %s" % (kind, made, target))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--plusargs", required=True)
    tracing.add_argument("netlists", nargs="+")
    damaging = commands.add_parser("damage")
    damaging.add_argument("kind", choices=sorted(DAMAGES))
    damaging.add_argument("source")
    damaging.add_argument("target")
    args = parser.parse_args()
    if args.command == "trace":
        return trace(args.netlists, args.top, args.plusargs)
    return damage(args.source, args.target, args.kind)


if __name__ == "__main__":
    sys.exit(main())
