#!/usr/bin/env python3
"""Power, cell, clock latency and hold path breakdown of the tile and the top."""

import argparse
import glob
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from floorplan_check import KIT_LEF_DIR, read_lef_sizes

LEVELS = ("rdc_tile", "rdc_top")
MACRO = "rdc_tile"
CORNERS = ("SS", "FF")
POWER_TOLERANCE = 0.001

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
TIE = re.compile(r"^TIE")
CLOCK_ROOT = re.compile(r"^(clk_\w+_root_buf|clk_tap_\w+)$")
SPARE = re.compile(r"^(spare_(?:.*_)?\d+)_(?:tie|[a-z]+\d*_\d+)$")
SPARE_SAMPLE_UM = 1.0

# Names that the layout gives to the cells it adds, first match wins
LAYOUT_NAMES = (
    ("hold", "hold repair buffer"),
    ("clkbuf_", "clock tree buffer (tree builder)"),
    ("clk_", "clock structure of the flow (root, trunk, taps)"),
    ("rebuffer", "setup repair, rebuffering"),
    ("split", "setup repair, load splitting"),
    ("clone", "setup repair, gate cloning"),
    ("remap", "setup repair, logic rebuilt"),
    ("load_slew", "design repair, slew and capacitance buffer"),
    ("max_length", "design repair, long wire buffer"),
    ("input", "input port buffer"),
    ("output", "output port buffer"),
)


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# Netlist
def read_statements(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = []
    word = []
    escaped = False
    for char in text:
        if escaped:
            word.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            word.append(char)
        elif char == ";":
            statements.append("".join(word).strip())
            word = []
        else:
            word.append(char)
    rest = "".join(word).strip()
    if rest not in ("", "endmodule"):
        fail(f"{path}: text after the last statement: {rest[:60]}")
    return statements


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_nets(text):
    text = text.strip()
    if text.startswith("{") and not text.endswith("}"):
        fail(f"unclosed concatenation: {text[:60]}")
    return [clean(token) for token in re.findall(r"\\\S+\s|[^,\s{}\\]+", text.strip("{}") + " ")]


class Netlist:
    def __init__(self, path, macro_ports=None):
        self.path = path
        self.cells = {}
        self.connections = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.module = None
        macro_ports = macro_ports or {}
        for statement in read_statements(path):
            statement = re.sub(r"\s+", " ", statement.replace("endmodule", "")).strip()
            if not statement:
                continue
            head = statement.split(" ", 1)[0]
            if head == "module":
                self.module = statement.split(" ")[1].split("(")[0]
            elif head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout) (?:\[(\d+):(\d+)\] )?(.+)$", statement)
                if not match:
                    fail(f"{path}: unparsed port: {statement[:80]}")
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    self.ports[clean(name)] = (direction, high and int(high), low and int(low))
            elif head == "wire":
                continue
            else:
                self.add_instance(statement, macro_ports)
        if self.module is None:
            fail(f"{path}: no module")
        for name, (direction, high, low) in self.ports.items():
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(low, high + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))

    def add_instance(self, statement, macro_ports):
        match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
        if not match:
            fail(f"{self.path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        name = clean(name)
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", body):
            pins[pin] = split_nets(nets)
        if body.strip() and not pins:
            fail(f"{self.path}: no pins parsed for {name}")
        self.cells[name] = cell
        self.connections[name] = {}
        for pin, nets in pins.items():
            if cell in macro_ports:
                direction, high, low = macro_ports[cell].get(pin, (None, None, None))
                if direction is None:
                    fail(f"{self.path}: {cell} has no port {pin}")
                bits = [pin] if high is None else [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
                if len(bits) != len(nets):
                    fail(f"{self.path}: {name}.{pin} has {len(nets)} nets for {len(bits)} bits")
                output = direction == "output"
            else:
                bits = [pin]
                output = pin in OUTPUT_PINS
                if len(nets) != 1:
                    fail(f"{self.path}: {name}.{pin} has {len(nets)} nets")
            for bit, net in zip(bits, nets):
                self.connections[name][bit] = net
                if output:
                    self.driver[net] = (name, bit)
                else:
                    self.loads[net].append((name, bit))

    def net(self, name, pin):
        return self.connections[name].get(pin)


def kind_of(cell, macros):
    if cell in macros:
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    if GATE.match(cell):
        return "gate"
    if SEQUENTIAL.match(cell):
        return "register"
    if BUFFER.match(cell):
        return "buffer"
    if TIE.match(cell):
        return "tie"
    return "logic"


# Clock structure
class Clocks:
    """Clock network cells and the tree root of every clock sink."""

    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.network = set()
        self.root = {}
        self.sinks = []
        for name, cell in netlist.cells.items():
            kind = kind_of(cell, macros)
            pin = {"register": "CLK", "gate": "CLK", "macro": "clk"}.get(kind)
            if pin and netlist.net(name, pin) and not SPARE.match(name):
                self.sinks.append((name, pin))
        for name, pin in self.sinks:
            self.root[name] = self.walk(netlist.net(name, pin), macros)

    def walk(self, net, macros):
        root = None
        seen = set()
        while net not in seen:
            seen.add(net)
            source, pin = self.netlist.driver.get(net, (None, None))
            if source is None:
                fail(f"{self.netlist.path}: clock net {net} has no driver")
            if source == "port":
                return root or f"port {pin}"
            cell = self.netlist.cells[source]
            kind = kind_of(cell, macros)
            if kind == "gate":
                self.network.add(source)
                root = root or source
                net = self.netlist.net(source, "CLK")
            elif kind == "buffer":
                self.network.add(source)
                if root is None and CLOCK_ROOT.match(source):
                    root = source
                net = self.netlist.net(source, "A")
            else:
                fail(f"{self.netlist.path}: clock net {net} is driven by {source} ({cell})")
        fail(f"{self.netlist.path}: clock loop at {net}")


def group_name(root):
    return re.sub(r"p\d+", "pN", re.sub(r"r\d+", "rN", root))


# Hold buffers by cause
class Cones:
    """Register pins, tile pins and ports that a net reaches through logic, forward and back."""

    def __init__(self, netlist, clocks, macros):
        self.netlist = netlist
        self.clocks = clocks
        self.macros = macros
        self.forward_memo = {}
        self.backward_memo = {}

    def end_of(self, name, pin):
        if name == "port":
            return ("scan_out port" if pin.startswith("scan_out") else "data port", "port")
        kind = kind_of(self.netlist.cells[name], self.macros)
        if kind == "register":
            return (pin if pin in ("SI", "D", "SE") else "other register pin", self.clocks.root[name])
        if kind == "gate":
            return ("gate enable", self.clocks.root[name])
        if kind == "macro":
            label = "tile scan_in" if pin.startswith("scan_in") else "tile input"
            return (label, self.clocks.root[name])
        return None

    def forward(self, start):
        return self.trace(start, self.forward_memo, self.forward_step)

    def backward(self, start):
        return self.trace(start, self.backward_memo, self.backward_step)

    def forward_step(self, net):
        found, nexts = set(), []
        for name, pin in self.netlist.loads.get(net, []):
            end = self.end_of(name, pin)
            if end:
                found.add(end)
            elif kind_of(self.netlist.cells[name], self.macros) in ("buffer", "logic"):
                nexts += [other for bit, other in self.netlist.connections[name].items() if bit in OUTPUT_PINS]
        return found, nexts

    def backward_step(self, net):
        name, pin = self.netlist.driver.get(net, (None, None))
        if name is None:
            return {("undriven", None)}, []
        if name == "port":
            return {("scan_in port" if pin.startswith("scan_in") else "data port", "port")}, []
        kind = kind_of(self.netlist.cells[name], self.macros)
        if kind in ("register", "macro"):
            return {("tile output" if kind == "macro" else "register", self.clocks.root[name])}, []
        if kind == "tie":
            return {("constant", None)}, []
        if kind == "gate":
            return {("clock", None)}, []
        return set(), [other for bit, other in self.netlist.connections[name].items() if bit not in OUTPUT_PINS]

    @staticmethod
    def trace(start, memo, step):
        stack = [(start, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            found, nexts = step(net)
            if not expanded:
                active.add(net)
                stack.append((net, True))
                stack.extend((other, False) for other in nexts if other not in memo and other not in active)
                continue
            for other in nexts:
                found |= memo.get(other, {("loop", None)})
            memo[net] = frozenset(found)
            active.discard(net)
        return memo[start]


def classify_hold(netlist, clocks, macros, synthesized):
    cones = Cones(netlist, clocks, macros)
    causes = Counter()
    pairs = Counter()
    scan_pairs = Counter()
    ends_seen = Counter()
    unclassified = []
    scan_ends = {"SI", "tile scan_in", "scan_out port"}
    for name in sorted(netlist.cells):
        if not name.startswith("hold") or name in synthesized:
            continue
        output = netlist.net(name, "Y")
        source = netlist.net(name, "A")
        if output is None or source is None:
            unclassified.append((name, "no A or Y pin"))
            continue
        ends = cones.forward(output)
        starts = cones.backward(source)
        ends_seen[" + ".join(sorted({kind for kind, _ in ends}))] += 1
        if not ends or not starts:
            unclassified.append((name, "no register on one side"))
            continue
        if {kind for kind, _ in ends} <= scan_ends or {kind for kind, _ in starts} == {"scan_in port"}:
            causes["scan"] += 1
            scan_pairs[(" ".join(sorted({group_name(str(root)) for _, root in starts})),
                        " ".join(sorted({group_name(str(root)) for _, root in ends})))] += 1
            continue
        problems = {kind for kind, root in starts | ends if root is None}
        if problems:
            unclassified.append((name, "reaches " + ", ".join(sorted(problems))))
            continue
        if any(kind.endswith("port") for kind, _ in starts | ends):
            causes["data port"] += 1
            continue
        launch = {root for _, root in starts}
        capture = {root for _, root in ends}
        if len(launch | capture) == 1:
            causes["one tree"] += 1
        else:
            causes["two trees"] += 1
            pairs[(" ".join(sorted({group_name(r) for r in launch})),
                   " ".join(sorted({group_name(r) for r in capture})))] += 1
    return causes, pairs, scan_pairs, ends_seen, unclassified


# Inputs of sign-off
def read_power_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed number: {line[:80]}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: parts do not add to the total: {line[:80]}")
        rows.append((fields[0], fields[1], *values[:3]))
    return rows


def read_power_setup(folder):
    script = (folder / "power" / "power.tcl").read_text()
    libraries = re.findall(r'"([^"]*\.lib(?:\.gz)?)"', script)
    corners = {match.group(1) for lib in libraries if (match := re.search(r"_(SS|TT|FF)_nldm", lib))}
    if len(corners) != 1:
        fail(f"{folder}/power/power.tcl: no single corner among its Liberty files: {sorted(corners)}")
    spef = re.search(r'set ::so::spef "([^"]*)"', script)
    activity = re.search(r'set ::so::annotate "([^"]*)"', script)
    if not spef or not activity:
        fail(f"{folder}/power/power.tcl: no SPEF or activity file named")
    report = json.loads((folder / "report.json").read_text())
    texts = []

    def collect(node):
        if isinstance(node, dict):
            for value in node.values():
                collect(value)
        elif isinstance(node, list):
            for value in node:
                collect(value)
        elif isinstance(node, str):
            texts.append(node)

    collect(report)
    run = next((match for text in texts if (match := re.search(r"mW on the run (\S+), mode (\S+), corner (\S+)", text))), None)
    if not run:
        fail(f"{folder}/report.json: no line naming the power run")
    if run.group(3) != next(iter(corners)):
        fail(f"{folder}: power.tcl reads {corners} but report.json says corner {run.group(3)}")
    return {"corner": run.group(3), "run": run.group(1), "mode": run.group(2), "spef": spef.group(1),
            "activity": activity.group(1), "figures": report.get("figures", {})}


def read_def_components(path, locations=None):
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    placed = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                match = pattern.match(line)
                if match:
                    name = clean(match.group(1).replace("\\", ""))
                    cells[name] = match.group(2)
                    where = placed.search(line)
                    if locations is not None and where:
                        locations[name] = (int(where.group(1)), int(where.group(2)))
    fail(f"{path}: no COMPONENTS section")


def read_def_rows(path):
    rows = []
    units = None
    pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = pattern.match(line)
                if not match:
                    fail(f"{path}: unparsed row: {line.strip()[:80]}")
                rows.append(tuple(int(value) for value in match.groups()))
            elif line.startswith("COMPONENTS"):
                break
    if not rows or not units:
        fail(f"{path}: no rows or no units")
    return units, rows


_LEF_SIZES = {}


def read_lef_sizes_cached():
    if not _LEF_SIZES:
        _LEF_SIZES.update(read_lef_sizes(glob.glob(os.path.join(KIT_LEF_DIR, "asap7sc7p5t_28_*_1x_*.lef"))))
        if not _LEF_SIZES:
            fail(f"no kit LEF in {KIT_LEF_DIR}")
    return _LEF_SIZES


def spare_report(report, level, build, components, locations, rows_by_name):
    """Spare groups: cells by master, area, power at the workload and the farthest row site."""
    sizes = read_lef_sizes_cached()
    groups = defaultdict(list)
    for name, cell in components.items():
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append(name)
        elif name.startswith("spare_"):
            fail(f"{level}: spare cell {name} has no group in its name")
    report.title(f"{level}: spare cells")
    if not groups:
        report.text("no spare cells in this layout")
        return {"cells": 0, "area": 0.0}
    units, rows = read_def_rows(build / level / "6_final.def")
    masters = Counter()
    area = 0.0
    power = [0.0, 0.0, 0.0]
    centres = []
    for group, names in sorted(groups.items()):
        xs, ys = [], []
        for name in names:
            cell = components[name]
            if cell not in sizes:
                fail(f"{level}: no LEF size for {cell}")
            if name not in locations:
                fail(f"{level}: spare cell {name} is not placed")
            if name not in rows_by_name:
                fail(f"{level}: spare cell {name} has no row in the power table")
            width, height = sizes[cell]
            masters[cell] += 1
            area += width * height
            power = [total + part for total, part in zip(power, rows_by_name[name])]
            x, y = locations[name]
            xs.append(x / units + width / 2)
            ys.append(y / units + height / 2)
        centres.append((statistics.mean(xs), statistics.mean(ys)))
    cells = sum(masters.values())
    sizes_in = {per: count for per, count in Counter(len(names) for names in groups.values()).items()}
    report.text(f"{len(groups)} groups, {cells} cells, "
                + ", ".join(f"{count} of {per} cells" for per, count in sorted(sizes_in.items())))
    report.table(["master", "cells"], sorted(masters.items(), key=lambda item: (-item[1], item[0])))
    report.text(f"area {area:.1f} um2; power at the workload {mw(sum(power))} mW, of which leakage "
                f"{power[2] * 1e6:.2f} uW, internal {power[0] * 1e6:.2f} uW, switching {power[1] * 1e6:.2f} uW")

    # Farthest row site from its nearest group
    distances = []
    for x, y, count, step in rows:
        y_um = y / units + 0.135
        length = count * step / units
        samples = max(1, int(length / SPARE_SAMPLE_UM))
        for index in range(samples + 1):
            x_um = x / units + length * index / samples
            distances.append((min(math.hypot(x_um - cx, y_um - cy) for cx, cy in centres), x_um, y_um))
    distances.sort()
    farthest = distances[-1]
    share = lambda limit: 100.0 * sum(1 for d, *_ in distances if d <= limit) / len(distances)
    report.text(f"row sites to the nearest group centre, every {SPARE_SAMPLE_UM:.0f} um along {len(rows)} rows: "
                f"median {distances[len(distances) // 2][0]:.1f} um, 95% within {distances[int(0.95 * (len(distances) - 1))][0]:.1f} um, "
                f"farthest {farthest[0]:.1f} um at ({farthest[1]:.1f}, {farthest[2]:.1f}); "
                f"{share(20.0):.1f}% within 20 um")

    # Farthest logic cell from its nearest group
    reach = []
    for name, cell in components.items():
        if SPARE.match(name) or PHYSICAL.match(cell) or cell not in sizes or name not in locations:
            continue
        width, height = sizes[cell]
        x, y = locations[name]
        x_um, y_um = x / units + width / 2, y / units + height / 2
        reach.append((min(math.hypot(x_um - cx, y_um - cy) for cx, cy in centres), name, x_um, y_um))
    if not reach:
        fail(f"{level}: no placed logic cell to measure the spares' reach from")
    reach.sort()
    last = reach[-1]
    report.text(f"logic cells ({len(reach)}) to the nearest group centre: median {reach[len(reach) // 2][0]:.1f} um, "
                f"95% within {reach[int(0.95 * (len(reach) - 1))][0]:.1f} um, farthest {last[0]:.1f} um "
                f"({last[1]} at ({last[2]:.1f}, {last[3]:.1f}))")
    return {"cells": cells, "area": area}


def read_timing(path):
    sinks, holds = {}, []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path}: incomplete, the session did not finish")
    for line in lines[:-1]:
        fields = line.split("\t") if line.startswith("hold\t") else line.split(" ")
        if fields[0] == "sink" and len(fields) == 4:
            if SPARE.match(fields[1].rsplit("/", 1)[0]):
                continue
            if fields[2] == "none":
                fail(f"{path}: no clock arrives at {fields[1]}")
            sinks[fields[1]] = (float(fields[2]) + float(fields[3])) / 2
        elif fields[0] == "hold" and len(fields) == 15:
            holds.append(fields[1:])
        elif fields[0] in ("corner", "sdc", "def", "spef") and len(fields) == 2:
            continue
        else:
            fail(f"{path}: unparsed line: {line[:80]}")
    if not sinks:
        fail(f"{path}: no clock sinks")
    return sinks, holds


# Report
class Report:
    def __init__(self):
        self.lines = []

    def title(self, text):
        self.lines += ["", text, "-" * len(text)]

    def table(self, header, rows):
        rows = [[str(cell) for cell in row] for row in rows]
        widths = [max(len(str(h)), *(len(row[i]) for row in rows)) if rows else len(str(h)) for i, h in enumerate(header)]
        self.lines.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
        self.lines.append("  ".join("-" * w for w in widths))
        for row in rows:
            self.lines.append("  ".join(cell.rjust(w) if re.match(r"^-?[\d.]+%?$", cell) else cell.ljust(w)
                                        for cell, w in zip(row, widths)))

    def text(self, line=""):
        self.lines.append(line)


def mw(value):
    return f"{value * 1e3:.3f}"


def level_report(report, level, build, signoff, timing, tile_insertion, hold_paths):
    macros = {MACRO} if level != MACRO else set()
    macro_ports = {}
    if macros:
        macro_ports[MACRO] = Netlist(build / MACRO / "6_final.v").ports
    netlist = Netlist(build / level / "6_final.v", macro_ports)
    clocks = Clocks(netlist, macros)
    locations = {}
    components = read_def_components(build / level / "6_final.def", locations)
    setup = read_power_setup(signoff / level)
    figures = setup["figures"]
    rows = read_power_table(signoff / level / "power" / "instances.tsv")

    report.title(f"{level}: power at the workload")
    report.text(f"corner {setup['corner']}, run {setup['run']}, mode {setup['mode']}")
    report.text(f"activity {setup['activity']}")
    report.text(f"parasitics {setup['spef']}")

    table_names = {name for name, *_ in rows}
    missing = set(components) - table_names
    extra = table_names - set(components)
    if missing or extra:
        fail(f"{level}: the power table and the DEF differ: {len(missing)} cells without power, "
             f"{len(extra)} rows without a cell (e.g. {sorted(missing | extra)[:3]})")

    parts = Counter()
    vt_power = Counter()
    vt_count = Counter()
    rows_by_name = {}
    for name, cell, internal, switching, leakage in rows:
        kind = kind_of(cell, macros)
        rows_by_name[name] = (internal, switching, leakage)
        if kind == "macro":
            if internal or switching or leakage:
                fail(f"{level}: macro {name} has power of its own in the table")
            continue
        if SPARE.match(name):
            parts["spare cells"] += internal + switching + leakage
        else:
            if name in clocks.network or kind == "gate":
                part = "clock network"
            elif kind == "register":
                part = "registers"
            else:
                part = "combinational"
            parts[part] += internal + switching
            parts["leakage"] += leakage
        if kind != "physical":
            suffix = CELL_SUFFIX.search(cell)
            if not suffix:
                fail(f"{level}: no flavour in cell name {cell}")
            vt_power[VT_NAMES[suffix.group(1)]] += internal + switching + leakage
            vt_count[VT_NAMES[suffix.group(1)]] += 1
    own = sum(parts.values())
    macro_power = float(figures.get("macro_power_mw", 0.0)) / 1e3
    total = float(figures["power_mw"]) / 1e3
    if abs(own + macro_power - total) > POWER_TOLERANCE * total:
        fail(f"{level}: the table adds to {mw(own + macro_power)} mW with macro_power_mw, "
             f"sign-off gives power_mw {mw(total)}")
    report.table(["part", "mW", "share"],
                 [[part, mw(parts[part]), f"{100 * parts[part] / total:.1f}%"]
                  for part in ("clock network", "registers", "combinational", "leakage", "spare cells")]
                 + ([["tiles (macro_power_mw)", mw(macro_power), f"{100 * macro_power / total:.1f}%"]] if macros else [])
                 + [["total", mw(own + macro_power), "100.0%"]])
    report.text(f"sign-off power_mw {float(figures['power_mw']):.3f}, difference "
                f"{100 * (own + macro_power - total) / total:+.4f}%")
    report.text()
    cells = sum(vt_count.values())
    report.table(["flavour", "cells", "share", "mW"],
                 [[vt, vt_count[vt], f"{100 * vt_count[vt] / cells:.1f}%", mw(vt_power[vt])]
                  for vt in ("SLVT", "LVT", "RVT")])

    # Cells by kind
    report.title(f"{level}: routed cells by kind")
    synthesized = set(Netlist(build / level / "1_synth.v", macro_ports).cells)
    kinds = Counter()
    unknown = Counter()
    for name, cell in components.items():
        if PHYSICAL.match(cell):
            kinds["physical: " + re.match(r"[A-Z]+", cell).group(0).lower()] += 1
    for name, cell in netlist.cells.items():
        kind = kind_of(cell, macros)
        if kind == "physical":
            continue
        if SPARE.match(name):
            kinds["spare cell (spare_*)"] += 1
        elif kind == "macro":
            kinds["tile"] += 1
        elif kind == "gate":
            kinds["clock gate"] += 1
        elif kind == "tie":
            kinds["tie cell"] += 1
        elif name in clocks.network and "_delay" in name:
            kinds["clock balance delay buffer"] += 1
        elif name in clocks.network:
            label = next((label for prefix, label in LAYOUT_NAMES if name.startswith(prefix)), None)
            kinds[label if label and "clock" in label else "clock buffer, other name"] += 1
        elif name in synthesized:
            kinds["registers from synthesis" if kind == "register" else "logic from synthesis"] += 1
        else:
            label = next((label for prefix, label in LAYOUT_NAMES if name.startswith(prefix)), None)
            if label and "clock" not in label:
                kinds[label] += 1
            else:
                kinds["other name"] += 1
                unknown[re.sub(r"\d+.*$", "", name)[:24]] += 1
    report.table(["kind", "cells"], sorted(kinds.items(), key=lambda item: -item[1]))
    if unknown:
        report.text("names of the layout that no rule above covers: "
                    + ", ".join(f"{prefix}* {count}" for prefix, count in unknown.most_common(8)))
    spares = spare_report(report, level, build, components, locations, rows_by_name)
    logic_area = sum(width * height for width, height in
                     (read_lef_sizes_cached().get(cell, (0.0, 0.0)) for name, cell in components.items()
                      if not PHYSICAL.match(cell) and cell not in macros))
    report.text(f"placed cell area without physical cells {logic_area:.1f} um2, of which spares "
                f"{spares['area']:.1f} um2, without spares {logic_area - spares['area']:.1f} um2")

    causes, pairs, scan_pairs, ends_seen, unclassified = classify_hold(netlist, clocks, macros, synthesized)
    report.text()
    report.table(["hold buffers by cause", "cells"],
                 [["scan (ends only at SI, tile scan_in, scan_out, or starts at scan_in)", causes["scan"]],
                  ["between two clock trees", causes["two trees"]],
                  ["within one clock tree", causes["one tree"]],
                  ["with a data port at one end", causes["data port"]],
                  ["unclassified", len(unclassified)]])
    for title, found in (("scan", scan_pairs), ("between trees", pairs)):
        if found:
            report.text()
            report.table([f"{title}: launch roots", "capture roots", "hold buffers"],
                         [[a, b, count] for (a, b), count in found.most_common(10)])
    report.text()
    report.table(["pins that the hold buffers reach", "hold buffers"], ends_seen.most_common(8))
    for name, reason in unclassified[:10]:
        report.text(f"unclassified: {name}: {reason}")

    # Clock latency
    latency_rows = []
    insertion = {}
    fast_holds = []
    for corner in CORNERS:
        sinks, holds = read_timing(timing / f"{level}_{corner}.txt")
        if corner == "FF":
            fast_holds = holds
        by_root = defaultdict(list)
        registers = []
        for name, pin in clocks.sinks:
            if f"{name}/{pin}" not in sinks:
                fail(f"{level} {corner}: no arrival for the sink {name}/{pin}")
            arrival = sinks[f"{name}/{pin}"]
            kind = kind_of(netlist.cells[name], macros)
            if kind == "macro":
                low, mean, high = tile_insertion[corner]
                by_root[clocks.root[name]].append((arrival + low, arrival + mean, arrival + high, "tile"))
            else:
                by_root[clocks.root[name]].append((arrival, arrival, arrival, kind))
                if kind == "register":
                    registers.append(arrival)
        insertion[corner] = (min(registers), statistics.mean(registers), max(registers))
        for root in sorted(by_root):
            what = Counter(kind for *_, kind in by_root[root])
            values = [value for value in by_root[root] if value[3] != "gate"] or by_root[root]
            latency_rows.append([corner, root, " ".join(f"{count} {kind}" for kind, count in sorted(what.items())),
                                 f"{min(v[0] for v in values):.1f}", f"{statistics.mean(v[1] for v in values):.1f}",
                                 f"{max(v[2] for v in values):.1f}"])
    report.title(f"{level}: clock latency by tree root (ps, midway between early and late)")
    report.table(["corner", "root", "sinks", "min", "mean", "max"], latency_rows)
    if macros:
        report.text("A tile's row adds the tile's own register arrivals (min, mean, max) to its pin's arrival.")
    if hold_paths:
        hold_report(report, level, fast_holds, clocks, hold_paths)
    return insertion


def number(text):
    return float(text)


def hold_report(report, level, holds, clocks, count):
    if len(holds) < count:
        fail(f"{level}: {len(holds)} hold paths timed, {count} asked for")
    holds = sorted(holds, key=lambda fields: float(fields[1]))[:count]
    rows = []
    pessimism_values = []
    pairs = Counter()
    parting = Counter()
    port_paths = 0
    for fields in holds:
        index, slack, clock, start, end, launch, launch_early, launch_late, capture, capture_early, capture_late, \
            common, common_early, common_late = fields[:14]
        port_launch = launch_early == "none" or "/" not in launch
        if port_launch:
            credit = pessimism = None
            port_paths += 1
        else:
            credit = number(common_late) - number(common_early) if common != "none" else 0.0
            launch_spread = number(launch_late) - number(launch_early)
            capture_spread = number(capture_late) - number(capture_early)
            pessimism = (launch_spread - credit) + (capture_spread - credit)
            pessimism_values.append(pessimism)
        launch_root = "input port" if port_launch else clocks.root.get(launch.rsplit("/", 1)[0], "none")
        capture_root = clocks.root.get(capture.rsplit("/", 1)[0], "none")
        pairs[(group_name(launch_root), group_name(capture_root))] += 1
        if not port_launch:
            parting[re.sub(r"\d+", "N", common)] += 1
        rows.append([len(rows) + 1, slack, launch, capture, common,
                     "-" if common == "none" else f"{number(common_early):.1f}:{number(common_late):.1f}",
                     "-" if credit is None else f"{credit:.1f}", "-" if pessimism is None else f"{pessimism:.1f}",
                     end.rsplit("/", 1)[-1]])
    report.title(f"{level}: the {count} worst hold paths at FF, functional mode (ps)")
    slacks = [float(fields[1]) for fields in holds]
    report.text(f"slack min {min(slacks):.1f}, median {statistics.median(slacks):.1f}, max {max(slacks):.1f}")
    if pessimism_values:
        report.text(f"derate pessimism left after reconvergence credit: min {min(pessimism_values):.1f}, "
                    f"mean {statistics.mean(pessimism_values):.1f}, max {max(pessimism_values):.1f} "
                    f"over {len(pessimism_values)} paths")
    if port_paths:
        report.text(f"{port_paths} paths start at an input port, whose budget counts from a reference register "
                    "that the path does not name, so they get no common pin and no pessimism")
    report.text()
    report.table(["launch root", "capture root", "paths"], [[a, b, n] for (a, b), n in pairs.most_common()])
    report.text()
    report.table(["last common pin (digits as N)", "paths"], parting.most_common(10))
    report.text()
    report.table(["#", "slack", "launch clock pin", "capture clock pin", "last common pin",
                  "common early:late", "credit", "pessimism", "end pin"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--timing", type=Path, required=True, help="folder of the timing sessions' outputs")
    parser.add_argument("--hold-paths", type=int, default=100)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    report = Report()
    report.text(f"Breakdown of {args.build} with sign-off outputs of {args.signoff}")
    try:
        insertion = level_report(report, MACRO, args.build, args.signoff, args.timing, None, 0)
        level_report(report, "rdc_top", args.build, args.signoff, args.timing, insertion, args.hold_paths)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL  breakdown: {error}")
        return 1
    args.out.write_text("\n".join(report.lines) + "\n")
    print(f"PASS  breakdown: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
